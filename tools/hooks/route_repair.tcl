# ============================================================================
# route_repair.tcl : router's repair on extracted routed wires
# ============================================================================

# Setup and hold at both loaded corners, with the stage's hold margin, and
# each round routed again and judged on its extraction. A stage that sets
# route_repair_all_gains routes a round for any gain, and at the end of a
# narrow miss lets the repair shorten late nets and move late registers'
# clocks.
set route_repair_options {}
if {[info exists ::route_repair_all_gains] && $::route_repair_all_gains} {
  lappend route_repair_options -all_gains
}
if {[info exists ::route_repair_setup_margin]} {
  lappend route_repair_options -setup_margin $::route_repair_setup_margin
}
repair_routed_timing -hold_margin $::hold_margin {*}$route_repair_options \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(STAGE_DIR)/route_drc.rpt]
