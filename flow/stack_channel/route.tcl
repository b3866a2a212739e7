# ============================================================================
# route.tcl : stack channel global and detailed routing
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
load_tree_stage cts $corners

# Clock nets stay off M2 and M3, which the registers' pins crowd
set clock_layers M4-M6
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjust
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
set hold_margin 8.0
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

estimate_parasitics -global_routing
report_stage
file rename -force $::env(STAGE_DIR)/slack.rpt $::env(STAGE_DIR)/slack_global.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The platform's LEF has no antenna rules, so the check is expected to be
# empty. It runs to show that.
check_antennas -report_file $::env(STAGE_DIR)/antenna_global.rpt

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
run_hook route_repair

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Filler cells of each threshold only: decap cells next to routed wires can
# break spacing.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc.rpt
set violations 0
if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
  set handle [open $::env(STAGE_DIR)/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
set faults [check_wiring]
set out [open $::env(STAGE_DIR)/route_checks.rpt w]
puts $out [format "%-20s %s" router_violations $violations]
puts $out [format "%-20s %s" antenna_violations $antennas]
puts $out [format "%-20s %s" wiring_faults $faults]
close $out

save_stage
