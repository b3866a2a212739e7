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
# the tree marked as built, so that port delays count from the register
# nearest the mean arrival. That register is chosen when the constraints
# are read, so the stage's extracted wires, or else estimated ones, are
# loaded first. Chosen on bare cells, it read 13 ps early at SS once routed,
# and every core input was timed 13 ps better than sign-off timed it (run
# top-58).
proc load_tree_stage {stage corners} {
  read_corners $corners
  read_db $::env(DESIGN_DIR)/$stage/$::env(DESIGN).odb
  platform_settings
  set spef $::env(DESIGN_DIR)/$stage/$::env(DESIGN).spef
  if {[file exists $spef]} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    estimate_parasitics -placement
  }
  read_tree_sdc
}

proc read_tree_sdc {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
