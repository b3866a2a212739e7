# ============================================================================
# grt.tcl : top global route for congestion and overflow
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(LEVEL_DIR)/setup.tcl

load_stage place

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The route is kept even with overflow, because the congestion map of the
# crossbar band is what this stage is for.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt \
  -guide_file $::env(STAGE_DIR)/$::env(DESIGN).guide -verbose

estimate_parasitics -global_routing
report_stage
save_stage
