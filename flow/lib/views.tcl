# ============================================================================
# views.tcl : routed level's LEF, timing model and clock figures
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corner $::env(CORNER)
set base   $::env(STAGE_DIR)/$::env(DESIGN)

# One corner a session: with several loaded, every model would take the
# slow corner's clock-to-output and hide hold at the level above.
read_corner $corner
read_db $base.odb

# ---------------------------------------------------------------------------
# Constraints without port drivers
# ---------------------------------------------------------------------------
# A driver on the clock port would be counted into every arc of the model,
# and the level above adds its own, so set_driving_cell is passed over
# while the constraints are read. The top's functional file sets drivers
# unconditionally. Clocks are propagated through the built trees, so the
# model carries the level's own clock latency.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
read_spef $base.spef

# ---------------------------------------------------------------------------
# LEF, once, from the slow session
# ---------------------------------------------------------------------------
# Every layer that the level uses is closed over its whole area. A keep-out
# of the level stays open on its blocked layers, because the chip places
# its own devices there.
proc open_keepouts {lef} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set holes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend holes [[$box getTechLayer] getName] \
      [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $scale}}]
  }
  if {[dict size $holes] == 0} {
    return
  }
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $scale}}] \
    x0 y0 x1 y1
  set whole [format "RECT  %g %g %g %g ;" $x0 $y0 $x1 $y1]

  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set out {}
  set layer ""
  set opened 0
  foreach line $lines {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      lappend out $line
      continue
    }
    if {[dict exists $holes $layer] && [string trim $line] eq $whole} {
      if {[llength [dict get $holes $layer]] != 1} {
        error "views: more than one obstruction on $layer"
      }
      lassign [lindex [dict get $holes $layer] 0] hx0 hy0 hx1 hy1
      foreach rect [list "$x0 $y0 $hx0 $y1" "$hx1 $y0 $x1 $y1" "$hx0 $y0 $hx1 $hy0" "$hx0 $hy1 $hx1 $y1"] {
        lappend out [format "     RECT  %g %g %g %g ;" {*}$rect]
      }
      incr opened
      continue
    }
    lappend out $line
  }
  if {$opened != [dict size $holes]} {
    error "views: $opened of [dict size $holes] keep-out layers opened in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "views: keep-out opened on [join [dict keys $holes] {, }]"
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $base.lef
  open_keepouts $base.lef
}

# ---------------------------------------------------------------------------
# Timing model of this corner
# ---------------------------------------------------------------------------
write_timing_model -library_name $::env(DESIGN)_$corner $base.$corner.lib

# ---------------------------------------------------------------------------
# Clock figures of this corner
# ---------------------------------------------------------------------------
# The level above balances to these latencies. Where the level names a
# return port, its registers are reported apart on the port's clock.
set groups {}
if {[info exists return_port_inputs]} {
  set registers [lmap inst [registers_fed_by_ports [get_ports $return_port_inputs] 8] {
    string map {\\ {}} [$inst getName]
  }]
  dict set groups $south_clock [list return_port $registers]
}
report_clock_figures $base.clock_$corner.rpt $groups
report_clock_latency -digits 1 > $::env(VIEW_LOG_DIR)/clock_latency_$corner.rpt
