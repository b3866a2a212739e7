# ============================================================================
# eco.tcl : stack channel timing repair on the routed database
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
load_tree_stage final $corners
read_spef $::env(DESIGN_DIR)/final/$::env(DESIGN).spef

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
# Fillers come out so that new and resized cells find room. Cells that
# stay are locked, so only the edits move in legalization.
set setup_margin 5.0
set hold_margin  10.0
set block [ord::get_db_block]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------------------
# Route, fill and checks
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc.rpt
set out [open $::env(STAGE_DIR)/route_checks.rpt w]
puts $out [format "%-20s %s" antenna_violations [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]]
close $out

save_stage
