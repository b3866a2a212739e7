# ============================================================================
# corners.tcl : slow and fast corners in one session
# ============================================================================

# Stages from the clock tree on repair setup and hold together, so each
# session holds the slow and the fast libraries under their own corners.
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# A stage's design behind a built clock tree. The constraints are read with
# the tree marked as built, so that port delays count from the mean arrival
# at the registers.
proc load_tree_stage {stage corners} {
  read_corners $corners
  read_db $::env(DESIGN_DIR)/$stage/$::env(DESIGN).odb
  read_tree_sdc
  platform_settings
}

proc read_tree_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
