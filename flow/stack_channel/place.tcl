# ============================================================================
# place.tcl : stack channel placement, scan stitching and repair
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(LEVEL_DIR)/setup.tcl

load_stage scan

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Outputs only: the stack port's inputs go straight into the return port
# band, and repair buffers the other input nets where their load needs it.
# SLVT is kept for setup repair alone, since the specification caps its share.
set_dont_use *_SL
buffer_ports -outputs -buffer_cell $port_buffer

# ---------------------------------------------------------------------------
# Scan chains from a first placement
# ---------------------------------------------------------------------------
global_placement -density $place_density
stitch_scan_chains $scan_chains scan_in scan_out $sync_first_stage $scan_band_um

# ---------------------------------------------------------------------------
# Timing-driven placement with the chains in
# ---------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

# ---------------------------------------------------------------------------
# Design repair
# ---------------------------------------------------------------------------
# The scan enable is held by case analysis in the functional mode, and
# plain repair leaves such a net with all its loads. The hook builds its tree.
estimate_parasitics -placement
repair_design
run_hook scan_enable_tree
detailed_placement

# ---------------------------------------------------------------------------
# Setup repair at the slow corner
# ---------------------------------------------------------------------------
estimate_parasitics -placement
unset_dont_use *_SL
bar_cells
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
run_hook place_report
save_stage

# ---------------------------------------------------------------------------
# Congestion from a global route that is not kept
# ---------------------------------------------------------------------------
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjust
global_route -allow_congestion -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
