# ============================================================================
# route_eco.tcl : the routing stage's last violations mended on its database
# ============================================================================
# Nets named in the routing stage's last check lose their wires and are
# routed again in an incremental global route and a detailed route, in up
# to four rounds. Every other wire stays. A level whose routing stage ends
# clean passes through unchanged.

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
load_tree_stage route $corners

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjust

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set rerouted [reroute_violations $::env(DESIGN_DIR)/route/drc.rpt 4]
set nets $rerouted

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
puts $out [format "%-20s %s" rerouted_nets [llength $nets]]
puts $out [format "%-20s %s" router_violations $violations]
puts $out [format "%-20s %s" antenna_violations $antennas]
close $out

save_stage

# ---------------------------------------------------------------------------
# Parasitics for the final stage
# ---------------------------------------------------------------------------
# Extracted after the database is saved, since extraction drops the
# router's patches. The final stage times its threshold recovery on them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$::env(DESIGN).spef
