# ============================================================================
# grt.tcl : global route and repair on global routes
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
load_tree_stage cts $corners

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Congestion is allowed here so that the map is written, and the stage
# fails below on any overflow that is left.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjust
global_route -allow_congestion -congestion_iterations 50 \
  -congestion_report_file $::env(STAGE_DIR)/congestion_first.rpt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
# The enable's case analysis is lifted for its repair: with it, the timer
# gave the driver of a held net no output slew and read such a net's slew
# as its wire's alone, 0.25 ns where sign-off read 0.53 ns on one net of
# run top-17.
hold_scan_enable_tree $scan_enable_port 0
unset_case_analysis [get_ports $scan_enable_port]
run_hook scan_enable_tree
set_case_analysis 0 [get_ports $scan_enable_port]
hold_scan_enable_tree $scan_enable_port 1
repair_timing -setup
# A level may time some inputs earlier for hold than its functional
# constraints do, where another mode launches them sooner
if {[llength [info procs hold_constraints]]} {
  hold_constraints
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Without -allow_congestion the router fails on overflow that it judges
# beyond repair in detailed routing. The stage is saved either way, so that
# the congestion map and the database can be read, and then fails.
set congested [catch {global_route -congestion_iterations 50 \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt} message]
if {$congested} {
  global_route -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
}

estimate_parasitics -global_routing
report_stage
save_stage

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------
# The report lists each gcell edge whose use passes the derated capacity.
# These are counted for the runs table, and are no failure by themselves.
set handle [open $::env(STAGE_DIR)/congestion.rpt]
set edges [regexp -all -line {^violation type} [read $handle]]
close $handle
set out [open $::env(STAGE_DIR)/overflow.rpt w]
puts $out [format "%-24s %s" edges_over_derated $edges]
puts $out [format "%-24s %s" route_failed $congested]
close $out
if {$congested} {
  error "global route: $message"
}
