# ============================================================================
# platform.tcl : reading the ASAP7 platform and the level's macros
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)

# Library files of one corner for the three thresholds in use
proc corner_libraries {corner} {
  global platform_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return [concat $files $::env(MACRO_LIBS_$corner)]
}

proc read_platform_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

proc read_corner {corner} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}

# Cells that repair may not add: the platform's weak sizes, and cells
# without a scan twin or placed only by hand
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* SDF*}
}

# Wire values, routing layers from the level's setup, barred cells, and
# the repair settings that the level asks for
proc platform_settings {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  bar_cells
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::max_routing_layer
  run_hook repair_settings
}

# A stage's design from the stage before, with libraries and constraints.
# -no_sdc leaves the constraints out, for edits that replace instances
# which the constraints name.
proc load_stage {stage {option ""}} {
  read_db $::env(DESIGN_DIR)/$stage/$::env(DESIGN).odb
  read_corner SS
  if {$option ne "-no_sdc"} {
    read_sdc $::env(SDC_FILE)
  }
  platform_settings
}

# Hooks of the installed tools, by stage name
proc run_hook {name} {
  if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
    uplevel #0 source $::env(HOOK_DIR)/$name.tcl
  }
}
