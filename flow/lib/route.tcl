# ============================================================================
# route.tcl : detailed routing, repair on extracted wires and fill
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
load_tree_stage grt $corners

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The placement is that of the global route stage, so the guides come out
# the same
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjust
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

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
if {[llength [info procs hold_constraints]]} {
  hold_constraints
}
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
set out [open $::env(STAGE_DIR)/route_checks.rpt w]
puts $out [format "%-20s %s" router_violations $violations]
puts $out [format "%-20s %s" antenna_violations $antennas]
close $out

save_stage
