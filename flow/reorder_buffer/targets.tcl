# ============================================================================
# targets.tcl : layout and route check targets of the top
# ============================================================================

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------
# Width and height in um, centre as shares of the die, blocked layers
set target_keepouts {
  {30.0 30.0 0.40 0.75} {M1 M2 M3 M4 M5}
}

# The floorplan snaps the keep-out to the macro and row grids, which moves
# its centre by less than this.
set target_keepout_tolerance 0.5

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Pins that no row names take their side from the level's pin settings
set target_pin_sides {
  north {egress_* clk_core}
  west  {ctx_* ahb_* hclk}
  south {stk[0-9]_* clk_stk[0-9] rst_stk[0-9]_n}
}

# Stack ports stand under the partition that their index names
set target_partition_ports {^(?:stk|clk_stk|rst_stk)([0-9]+)}
set target_centred_pins    {clk_core north}

# ---------------------------------------------------------------------------
# Macros and partitions
# ---------------------------------------------------------------------------
# Instance pattern, pin side and least logic channel in um. Banks face the
# keep-out column, the header macros face the release logic beside them.
set target_macro_sides [list \
  {g_bank?[0-2]?*} east $bank_channel_min \
  {g_bank?[3-7]?*} west $bank_channel_min \
  {g_header?0?*}   west $header_channel \
  {g_header?1?*}   east $header_channel]

set target_partition_orientation R0
set target_partition_channel_max 12.0
set target_row_min_width         $row_min_width

# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------
set target_supply_layers           {M8 M9}
set target_partition_supply_layers {M6}

# ---------------------------------------------------------------------------
# Scan chains through the partitions
# ---------------------------------------------------------------------------
# Top chain, partition and the partition's own chain
set target_partition_chains {
  0 u_channel0 0
  1 u_channel0 1
  2 u_channel1 0
  3 u_channel1 1
  4 u_channel2 0
  5 u_channel2 1
  6 u_channel3 0
  7 u_channel3 1
}

# ---------------------------------------------------------------------------
# Route gate
# ---------------------------------------------------------------------------
set target_modes   {func shift}
set target_corners {SS FF}
set pending_tag    top
