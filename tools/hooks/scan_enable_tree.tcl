# ============================================================================
# scan_enable_tree.tcl : router's repair of nets under case analysis
# ============================================================================

# The scan enable port is held by case analysis, which plain repair leaves
# with all its loads
repair_design -case_ports
