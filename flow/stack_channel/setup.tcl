# ============================================================================
# setup.tcl : floorplan, scan and routing settings of the stack channel
# ============================================================================

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------
set target_utilization     0.62
set target_die_area_max    6600.0
set target_top_layer       M6
set target_slvt_share      0.25
set target_keepouts        {}
set placed_utilization_max 0.80

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The four partitions share the top's south edge, one under each stack PHY,
# with channels of at most 12 um. The core width follows from the top's
# outline at 62% (about 451 x 226 um from the first synthesis of both
# levels), and the height from the partition's own area at 62%.
#
# The height is held to the die area, so the north and south margins are
# one row each. The pins on those edges need no margin of their own.
set core_utilization $target_utilization
set core_width_target 100.5
set core_margin      1.08
set core_margin_y    0.27

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The register files have their pins on the west edge, so R0 faces each one
# to a logic channel on its west side. A row piece beside a macro gets no
# tap under 14 um, so channels are kept wider than that.
set macro_orientation R0
set macro_pin_side    west
set macro_halo        2.0
set macro_channel_min 14.0
set macro_band_gap    1.08

# ---------------------------------------------------------------------------
# Bands of registers
# ---------------------------------------------------------------------------
# Bands are fences, sized from their cells' area at the given density. The
# staging band takes the cell bus registers and their fan-in back to the
# staging registers.
set return_port_inputs  {stk_data* stk_check* stk_header* stk_valid}
set cell_bus_outputs    {cell_valid cell_last cell_payload*}
set return_band_density 0.45
set return_band_min     2.16
set staging_density     0.76
set staging_depth       8

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_sides {
  south {stk_data* stk_check* stk_header* stk_valid clk_stk rst_stk_n}
  north *
}
set south_clock clk_stk
set north_clock clk_core

# ---------------------------------------------------------------------------
# Taps, routing and grid
# ---------------------------------------------------------------------------
set tap_distance      25
set min_routing_layer M2
set max_routing_layer M6
set power_pin_layer   M6

# M5 straps cross the register files' M4 rails. A macro starts 1.188 um
# past a strap pitch, so that no strap ends half on a rail. The M5 pitch is
# the platform's, because M3 and M5 carry most of the vertical signal load.
set strap_pitch    5.40
set strap_offset   0.30
set macro_x_phase  1.188
set m6_strap_pitch 4.32

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density uniform
set port_buffer   BUFx4_ASAP7_75t_R
set scan_band_um  10.0

# ---------------------------------------------------------------------------
# Clock trees and routing
# ---------------------------------------------------------------------------
# Clock nets stay off M2 and M3, which the registers' pins crowd, and are
# estimated as M5 (19 ohm/um against the platform's 51). Hold is padded past
# the limit because the top's flat timing reads hold inside the block a few
# ps worse than the block alone.
set clock_layers     M4-M6
set clock_wire_layer M5
set hold_margin      8.0
set route_adjust     0.25

# ---------------------------------------------------------------------------
# Scan chains by clock domain
# ---------------------------------------------------------------------------
set scan_chains {
  0 clk_stk
  1 clk_core
}
set scan_enable_port scan_en
set sync_first_stage {*.first_stage*}
