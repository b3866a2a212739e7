# ============================================================================
# image.tcl : layout picture of a stage from its DEF
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl

read_platform_lefs
read_def $::env(STAGE_DIR)/$::env(DESIGN).def

set block [ord::get_db_block]

# Logic cells and macros
set logic_cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    lappend logic_cells [$inst getName]
  } elseif {[$master isBlock]} {
    lappend macros $inst
  }
}

# Partition names at their centers
set partitions {}
if {[info exists ::env(BLACKBOXES)]} {
  set partitions $::env(BLACKBOXES)
}
set labels {}
foreach macro $macros {
  if {[lsearch -exact $partitions [[$macro getMaster] getName]] >= 0} {
    set box [$macro getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend labels [list [$macro getName] black center $x $y]
  }
}

# Keep-out names, clear of the macros beside them
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set top [$box yMax]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$macro_box yMin] < [$box yMax] && [$macro_box yMax] > [$box yMin]
        && [$macro_box xMin] < [$box xMax] + [$box getDX]
        && [$macro_box xMax] > [$box xMin] - [$box getDX]} {
      set top [expr {max($top, [$macro_box yMax])}]
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend labels [list keep-out white {bottom center} $x $top]
}

set image_width 960
if {[info exists ::env(IMAGE_WIDTH)]} {
  set image_width $::env(IMAGE_WIDTH)
}
set label_size [expr {$image_width / 48}]

# The viewer skips instances below a size limit in pixels, which at the
# top's scale is every standard cell, so logic cells are drawn as
# highlights instead. Highlights and labels need the full viewer, which
# runs offscreen here.
gui::show {
  foreach cell $logic_cells {
    gui::highlight_inst $cell 6
  }
  foreach label $labels {
    lassign $label text color anchor x y
    set position [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
    add_label -position $position -anchor $anchor -color $color \
      -size $label_size $text
  }

  # Nets, fillers, taps and instance names left out. Routing blockages
  # are left out too, since they would cover the keep-out's hatch.
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/Routing" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible false

  save_image -width $image_width $::env(STAGE_DIR)/$::env(DESIGN).png
} false
