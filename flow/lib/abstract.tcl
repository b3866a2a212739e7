# ============================================================================
# abstract.tcl : block LEF and one corner's timing model
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl

set corner $::env(CORNER)
set base   $::env(STAGE_DIR)/$::env(DESIGN)

read_db $::env(DESIGN_DIR)/$::env(SOURCE_STAGE)/$::env(DESIGN).odb
read_corner $corner

# The views are written from constraints without driving cells, because a
# driver on the clock port would be counted into every arc.
read_sdc $::env(VIEW_SDC_FILE)
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------------------
# LEF, once, from the slow session
# ---------------------------------------------------------------------------
# Every layer that the block uses is closed over its whole area, so the
# level above routes across it on M7 and up only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $base.lef
}

# ---------------------------------------------------------------------------
# Timing model of this corner
# ---------------------------------------------------------------------------
if {![info exists ::env(ABSTRACT_LEF_ONLY)]} {
  estimate_parasitics -placement
  write_timing_model -library_name $::env(DESIGN)_$corner $base.$corner.lib
}
