# ============================================================================
# setup.tcl : floorplan, grid and placement settings of the top
# ============================================================================

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------
set target_utilization     0.62
set die_area_max           109500.0
set target_top_layer       M7
set target_slvt_share      0.25
set placed_utilization_max 0.80

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The margin is four rows, since no ring or pad lies outside the core.
set core_utilization $target_utilization
set core_aspect      2.0
set core_margin      1.08

# The crossbar band carries four 290-bit cell buses with their control and
# the landing logic. With the grid step the band comes out at least 2.16 um
# above this minimum. A band of 65.97 um placed 180 to 280 ps short with a
# third more buffers, and 67.59 and 68.13 um placed within 25 ps.
set band_height_min  65.0

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# The four partitions sit in a row on the south edge, each under its stack
# port. A placement on the 0.432 um grid keeps their M5 pins on the top's
# tracks and their rows on the top's sites.
set partition_master   stack_channel
set partition_pattern  {u_channel([0-9]+)}
set partition_channel  10.8
set partition_grid     0.432
set partition_south    {stk_* clk_stk rst_stk_n}
set partition_scan     {scan_[io]*}

# Rows for the stack port buffers under the partitions: seven rows are left
# after the partitions' 2 um halo. The eighth went to the crossbar band when
# the partitions grew by a row, which kept the band at 67.59 um (run top-39).
set port_band          4.05

# ---------------------------------------------------------------------------
# Window banks and header macros
# ---------------------------------------------------------------------------
# Each bank is a column of two macros, flush with the north core edge. Banks
# west of the keep-out face their pins east, banks east of it face west, so
# that every logic channel lies on the side of the release logic.
set bank_master       fakeram7_64x256
set bank_pattern      {g_bank\[([0-9]+)\]\..*g_depth\[([0-9]+)\]\.g_half\[([0-9]+)\]}
set banks_west        3
set bank_channel_min  12.0
# Between the two macros of a bank, one macro grid step (45 M4 tracks)
set bank_gap          2.16
set header_master     fakeram7_256x32
set header_pattern    {g_header\[([0-9]+)\]}
set header_gap        2.16
set header_channel    8.64
set macro_halo        2.0
set macro_x_grid      0.432

# ---------------------------------------------------------------------------
# Keep-out for the thermal diode and process monitor
# ---------------------------------------------------------------------------
set keepout_size      30.0
set keepout_x_share   0.40
set keepout_y_share   0.75
set keepout_layers    {M1 M2 M3 M4 M5}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set egress_pins          {egress_data* egress_valid egress_ready}
set north_pins           {clk_core rst_core_n}
set west_pins            {ctx_* ahb_* hclk scan_en}
set north_clock          clk_core
set pin_sides {
  south {stk* clk_stk* rst_stk* scan_in?[0-7]? scan_out?[0-7]?}
  north {egress_* clk_core rst_core_n}
  west  *
}

# ---------------------------------------------------------------------------
# Taps and routing
# ---------------------------------------------------------------------------
set tap_distance       25
set row_min_width      5.0
set min_routing_layer  M2
set max_routing_layer  M7
# At 0.2 global routing reported 25,000 tracks over the derated capacity
# but no gcell edge short of real tracks, and at 0.05 a few hundred edges.
set route_adjust       0.05

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# Bumps stand on a 50 um array, alternating VDD and VSS in both directions,
# so each rail has an M9 strap under every bump column and an M8 strap under
# every bump row.
set bump_pitch        50.0
set strap_pitch_m5    2.16
set strap_offset_m5   0.30
set strap_pitch_m6    4.32
set strap_pitch_m7    10.8
set strap_width_m7    0.544
set strap_width_top   1.6
# An M8 pair every fifth of the bump pitch, one of them under each bump row
set strap_pitch_m8    10.0
set power_pin_layer   M9

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The cells fill about 31% of the room left by the macros. At a target of
# 0.62 they packed into the die's middle, and global routing overflowed
# over the banks, where M6 is the only horizontal layer (58,000 tracks over).
# At 0.45 the logic reaches the outer bank channels and the band under them.
set place_density 0.45

# Timing repair may spend 20% of cell area for 1% of the period. The cells
# fill under half the room, and with the default price repair stopped
# after detailed routing with 108% of the cells' area still free and the
# clock missed by 142 ps (run top-16).
set repair_area_per_period 20
set place_seed    1
set scan_band_um  10.0
set port_buffer   BUFx3_ASAP7_75t_R
# Egress port buffers stand in this many rows under their pins
set egress_buffer_ports egress_*
set egress_buffer_rows  6

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
set clock_layers        M4-M7
set clock_wire_layer    M5
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew      60
set stack_clock_ports   {clk_stk0 clk_stk1 clk_stk2 clk_stk3}
set memory_clock_pin    clk
set memory_clock_port   clk_core
set memory_clock_buffer BUFx4_ASAP7_75t_L

# The final stage swaps SLVT cells with setup slack to spare for LVT until
# they are under 24% of the cells, against the specification's 25%. With
# the higher price of speed, repair on global routes left 31% (run top-17).
set slvt_share_aim   24.0
set slvt_swap_margin 40.0
set slvt_swap_floor  10.0
# Setup margins of the routed ECO's repair and of the grid ECO's swap to
# SLVT, in ps
set eco_setup_margin  10.0
set slvt_eco_margin   12.0

# Hold is padded past the limit, as in the partition, for flat timing
set hold_margin         8.0

# The stack inputs' budget in scan shift starts 0 ps after the stack
# clock's mean arrival, earlier than the functional 40 ps after the pin,
# and shift hold missed by 8.5 ps at FF there (run top-12). Hold repair
# times them from the earlier of the two, so that both modes meet. The
# functional constraints stay as they are for setup.
proc hold_constraints {} {
  foreach stack {0 1 2 3} {
    set ports [get_ports "stk${stack}_data\[*\] stk${stack}_check\[*\] stk${stack}_header\[*\] stk${stack}_valid"]
    set_input_delay {*}[at_mean_arrival clk_stk$stack] -min 0.0 $ports
  }
}

# Flat timing counts the egress ports' budget from the register nearest the
# mean clock arrival of the flat design, the partitions' registers included,
# and shares less of the tree with it. In run top-72 that gave the outputs
# 21 ps less than the top's own budget (+19.2 ps against -1.8 ps). The
# timing ECO's repair, the swaps to SLVT and the threshold recovery time
# the egress outputs 30 ps tighter, so that both readings meet. Earlier
# stages and the final reports take the constraints as written.
set egress_repair_margin 30.0

proc egress_budget {margin} {
  set_output_delay {*}[at_mean_arrival clk_core] -max [expr {305.0 + $margin}] \
    [get_ports {egress_data[*] egress_valid}]
}

proc repair_constraints {} {
  egress_budget $::egress_repair_margin
}

proc report_constraints {} {
  egress_budget 0.0
}

# ---------------------------------------------------------------------------
# Scan chains of the top by clock domain
# ---------------------------------------------------------------------------
set scan_chains {
  8 clk_core
  9 hclk
}
set scan_enable_port scan_en
set sync_first_stage {*.first_stage*}
