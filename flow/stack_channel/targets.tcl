# ============================================================================
# targets.tcl : layout and route check targets of the stack channel
# ============================================================================

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The stack port faces the PHY on the south edge. Pins that no row names
# take their side from the level's pin settings.
set target_pin_sides {
  south {stk_* clk_stk rst_stk_n}
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Instance pattern, pin side and least logic channel in um
set target_macro_sides [list * west $macro_channel_min]
set target_row_min_width $macro_channel_min

# ---------------------------------------------------------------------------
# Supply
# ---------------------------------------------------------------------------
set target_supply_layers {M6}

# ---------------------------------------------------------------------------
# Route gate
# ---------------------------------------------------------------------------
set target_modes   {func shift}
set target_corners {SS FF}
set pending_tag    channel
