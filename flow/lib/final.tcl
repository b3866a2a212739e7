# ============================================================================
# final.tcl : final database, netlist, parasitics and reports
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
# The routing stage's database, or the ECO stage's that mends it
load_tree_stage $::env(FINAL_SOURCE) $corners
if {[llength [info procs repair_constraints]]} {
  repair_constraints
}

# ---------------------------------------------------------------------------
# Threshold recovery
# ---------------------------------------------------------------------------
# A level that sets slvt_share_aim has SLVT cells with setup slack to spare
# swapped for their LVT twins until the SLVT share is under the aim. Twins
# share footprint and pins, so no wire moves. Timing reads the source
# stage's extraction, written after its database was saved, since
# extraction here would drop the router's patches before the database is
# written. A swapped cell whose slack falls under the floor goes back.
proc threshold_cells {} {
  set cells 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master -> base flavor]} {
      continue
    }
    incr cells
    if {$flavor eq "SL"} {
      lappend slvt $inst
    }
  }
  return [list $cells $slvt]
}

proc output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_flavor {inst flavor} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_\w+$} $master "_ASAP7_75t_$flavor" twin
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin_master
  return 1
}

# Candidates have more setup slack than the margin, the most first, and
# the margin halves each round.
proc recover_threshold {aim margin floor} {
  lassign [threshold_cells] cells slvt
  set start_wns [worst_slack -max]
  set start_tns [total_negative_slack -max]
  puts [format "threshold recovery: %d of %d cells SLVT (%.2f%%), aim %.1f%%, WNS %.1f ps, TNS %.1f ps" \
    [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}] $aim $start_wns $start_tns]
  set swapped {}
  set kept {}
  for {set round 1} {$round <= 6} {incr round} {
    set excess [expr {[llength $slvt] - int($aim * $cells / 100.0)}]
    if {$excess <= 0} {
      break
    }
    set candidates {}
    foreach inst $slvt {
      if {[dict exists $kept $inst]} {
        continue
      }
      set slack [output_slack $inst]
      if {$slack ne "" && $slack > $margin} {
        lappend candidates [list $inst $slack]
      }
    }
    set candidates [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$excess - 1}]]
    if {[llength $candidates] == 0} {
      break
    }
    set batch {}
    foreach candidate $candidates {
      set inst [lindex $candidate 0]
      if {[swap_flavor $inst L]} {
        lappend batch $inst
      }
    }
    set reverted 0
    for {set pass 0} {$pass < 10} {incr pass} {
      set late {}
      foreach inst $batch {
        set slack [output_slack $inst]
        if {$slack ne "" && $slack < $floor} {
          lappend late $inst
        }
      }
      if {[llength $late] == 0} {
        break
      }
      foreach inst $late {
        swap_flavor $inst SL
        dict set kept $inst 1
        incr reverted
      }
      set batch [lmap inst $batch {expr {[lsearch -exact $late $inst] < 0 ? $inst : [continue]}}]
    }
    lappend swapped {*}$batch
    if {[llength $batch] == 0} {
      break
    }
    lassign [threshold_cells] cells slvt
    puts [format "threshold recovery: round %d swapped %d, took back %d, %.2f%% SLVT, WNS %.1f ps, TNS %.1f ps" \
      $round [llength $batch] $reverted [expr {100.0 * [llength $slvt] / $cells}] \
      [worst_slack -max] [total_negative_slack -max]]
    set margin [expr {$margin / 2.0}]
  }
  return $swapped
}

if {[info exists slvt_share_aim]} {
  read_spef $::env(DESIGN_DIR)/$::env(FINAL_SOURCE)/$::env(DESIGN).spef
  set recovered [recover_threshold $slvt_share_aim $slvt_swap_margin $slvt_swap_floor]
  puts "threshold recovery: [llength $recovered] cells now LVT"
}

# Reports take the constraints as written, where a level tightens them for
# repair
if {[llength [info procs report_constraints]]} {
  report_constraints
}

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------
# Each port's net bears the port's name (port_nets.tcl)
source $::env(FLOW_LIB)/port_nets.tcl
name_port_nets final

# Written before extraction, which drops the router's patches. The netlist
# leaves out taps and fillers, which have no function.
set base $::env(STAGE_DIR)/$::env(DESIGN)
write_db  $base.odb
write_def $base.def
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $base.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The platform has one set of extraction rules, so one SPEF serves every
# corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef
read_spef $base.spef

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_stage
set out [open $::env(STAGE_DIR)/corners.rpt w]
puts $out [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $corners {
  puts $out [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $out

set latency $::env(STAGE_DIR)/clock_latency.rpt
set skew    $::env(STAGE_DIR)/clock_skew.rpt
file delete $latency $skew
foreach corner $corners {
  foreach file [list $latency $skew] {
    set handle [open $file a]
    puts $handle "Corner $corner"
    close $handle
  }
  report_clock_latency -corner $corner -digits 1 >> $latency
  report_clock_skew -corner $corner -digits 1 >> $skew
}
