# ============================================================================
# route_repair.tcl : router's repair on extracted routed wires
# ============================================================================

# Setup and hold at both loaded corners, with the stage's hold margin, and
# each round routed again and judged on its extraction
repair_routed_timing -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
  -route_args [list -output_drc $::env(STAGE_DIR)/route_drc.rpt]
