# ============================================================================
# scan.tcl : top scan flop swap
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(LEVEL_DIR)/setup.tcl

load_stage pdn

swap_scan_flops $scan_enable_port
global_connect

report_utilization $::env(STAGE_DIR)/utilization.rpt
save_stage
