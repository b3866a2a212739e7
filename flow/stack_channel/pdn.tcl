# ============================================================================
# pdn.tcl : stack channel power grid, M1 to M6
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(LEVEL_DIR)/setup.tcl

load_stage floorplan

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------
# The M6 straps are the block's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch \
  -offset $strap_offset
# A second M5 set half a pitch over halves the way to a via, which the
# return-port rows at the south edge need to stay within the drop limit.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch \
  -offset [expr {$strap_offset + $strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch \
  -offset 0.52
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Register files
# ---------------------------------------------------------------------------
# Their supply pins are M4 rails across the macro. The core straps cross an
# 8.36 um macro only once or twice, so a macro grid of M5 at 1.08 um meets
# every rail and joins M6 directly.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [lsort -unique [lmap macro [find_macros] {[$macro getMaster] getName}]] \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_utilization $::env(STAGE_DIR)/utilization.rpt
save_stage
