# ============================================================================
# clock_report.tcl : clock skew and insertion delay against targets
# ============================================================================

set reports_procs_only 1
source $::env(FLOW_LIB)/flat_timing.tcl

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------
# Skew and insertion in ps. The stack clocks are judged within a partition
# and clk_core through the hierarchy. A partition on its own is held to the
# clk_core figures too, since its part can only add to them at the top.
set clock_targets {
  clk_stk*  {60.0 380.0}
  clk_core  {120.0 650.0}
}

proc clock_target {clock} {
  global clock_targets
  foreach {pattern target} $clock_targets {
    if {[string match $pattern $clock]} {
      return $target
    }
  }
  return {}
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
# Register and macro clock pins, by clock. Clock gates are part of the tree,
# not its leaves. Returns {clock {pin early late ...}} with rising arrivals.
proc clock_sinks {check} {
  set sinks {}
  foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical] || [get_property $cell is_clock_gate]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
      if {$early eq "" || $late eq ""} {
        stop $check "no arrival of [get_name $clock] at [get_full_name $pin]"
      }
      dict lappend sinks [get_name $clock] [get_full_name $pin] $early $late
    }
  }
  return $sinks
}

# Partition copy that holds a sink, or the level's own name
proc sink_part {pin copies} {
  foreach copy $copies {
    if {[string match $copy/* $pin]} {
      return $copy
    }
  }
  return $::env(DESIGN)
}

# {count least most skew insertion} over the sinks, from the source arrival
proc sink_figures {arrivals source} {
  set means {}
  set latest ""
  foreach {pin early late} $arrivals {
    lappend means [expr {($early + $late) / 2.0}]
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  set least [tcl::mathfunc::min {*}$means]
  set most  [tcl::mathfunc::max {*}$means]
  return [list [llength $means] $least $most [expr {$most - $least}] [expr {$latest - $source}]]
}

# ===========================================================================
# Clock figures of one corner
# ===========================================================================
set corner $::env(CORNER)
set check  "clock_report $corner"
set start  [clock seconds]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# A level with partitions is read flat, so that clk_core counts from the
# top's pin through the partition pins into their trees.
if {[info exists partition_master]} {
  set stage  [flat_top_stage $check]
  set label  [flat_label $stage]
  set instances [read_flat_design $check $corner $stage]
  read_flat_constraints $check func $stage $instances
  set copies [lmap copy $instances {get_full_name $copy}]
} else {
  set label  "routed partition, extracted parasitics"
  set copies {}
  read_routed_level $check $corner
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Figures by clock and by part
# ---------------------------------------------------------------------------
set sinks [clock_sinks $check]
set dir [report_dir]
set out [open $dir/clocks_$corner.rpt w]
puts $out "Clock trees of $::env(DESIGN), corner $corner ($label)"
puts $out "Skew is the spread of the mean of early and late arrival over the sinks."
puts $out "Insertion is the latest late arrival at a sink after the clock's own pin."
puts $out ""
puts $out [format "%-10s %-16s %6s %9s %9s %8s %10s %8s %10s %s" \
  clock part sinks least_ps most_ps skew_ps insert_ps skew_max insert_max verdict]

set failed {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $sinks $clock]} {
    stop $check "clock $clock has no sinks"
  }
  set source [get_property [lindex [get_property [get_clocks $clock] sources] 0] arrival_max_rise]
  set parts [dict create all [dict get $sinks $clock]]
  if {[llength $copies] > 0} {
    foreach {pin early late} [dict get $sinks $clock] {
      dict lappend parts [sink_part $pin $copies] $pin $early $late
    }
  }
  lassign [clock_target $clock] skew_max insert_max
  dict for {part arrivals} $parts {
    lassign [sink_figures $arrivals $source] count least most skew insertion
    set verdict "-"
    if {$part eq "all" && $skew_max ne ""} {
      set verdict PASS
      if {$skew > $skew_max || $insertion > $insert_max} {
        set verdict FAIL
        lappend failed [format "%s skew %.1f ps, insertion %.1f ps" $clock $skew $insertion]
      }
    }
    if {$skew_max eq ""} {
      set limits [list - -]
    } else {
      set limits [list [format %.1f $skew_max] [format %.1f $insert_max]]
    }
    puts $out [format "%-10s %-16s %6d %9.1f %9.1f %8.1f %10.1f %8s %10s %s" \
      $clock $part $count $least $most $skew $insertion {*}$limits $verdict]
  }
}
close $out
puts [read_text $check $dir/clocks_$corner.rpt]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set elapsed [expr {[clock seconds] - $start}]
if {[llength $failed] > 0} {
  puts "FAIL $check ($label): [join $failed {, }], $elapsed s"
  exit 1
}
puts "PASS $check ($label): every clock within its targets, $elapsed s"
