# ============================================================================
# gray_report.tcl : delay and bit skew of Gray pointer crossings
# ============================================================================

set reports_procs_only 1
source $::env(FLOW_LIB)/flat_timing.tcl

# ---------------------------------------------------------------------------
# Buses
# ---------------------------------------------------------------------------
# Per level: name, pointer flops, first synchronizer stages. Bits pair by
# the index in the flop name. The top has no Gray bus of its own, and each
# partition copy in it brings its own two. GRAY_BUSES replaces the list of
# the level that is read.
set gray_buses {
  stack_channel {
    write_pointer u_buffer_write.write_pointer_gray* u_buffer_read.g_write_sync*.u_sync.first_stage*
    read_pointer  u_buffer_read.read_pointer_gray*   u_buffer_write.g_read_sync*.u_sync.first_stage*
  }
  reorder_buffer {}
}
if {[info exists ::env(GRAY_BUSES)] && $::env(GRAY_BUSES) ne ""} {
  dict set gray_buses $::env(DESIGN) $::env(GRAY_BUSES)
}

# Limits of the specification, in ps. The bit skew limit is tighter than
# the period of the faster clock of any pair here, which is the bound past
# which bits of two successive pointer values could be captured together.
set gray_delay_max 600.0
set gray_skew_max  200.0

# First stage of every two-flop synchronizer
set first_stage_pattern *first_stage*

# Flops of one side of a bus by bit index
proc bus_bits {check bus pattern} {
  set bits {}
  foreach cell [get_cells -quiet $pattern] {
    set name [get_full_name $cell]
    if {![regexp {\[([0-9]+)\]} $name -> index]} {
      stop $check "$bus: no bit index in $name"
    }
    if {[dict exists $bits $index]} {
      stop $check "$bus: two flops for bit $index ($name)"
    }
    dict set bits $index $cell
  }
  if {[dict size $bits] == 0} {
    stop $check "$bus: no bits found for $pattern"
  }
  return $bits
}

proc clock_pin {cell} {
  set pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
  if {[llength $pin] != 1} {
    return ""
  }
  return $pin
}

# Synchronizer first stages under a scope, grouped by name with the bit
# indexes taken out. A group of more than one flop carries a bus.
proc synchronizer_groups {scope} {
  global first_stage_pattern
  set groups {}
  foreach cell [get_cells -quiet $scope$first_stage_pattern] {
    set name [get_full_name $cell]
    regsub -all {\[[0-9]+\]} $name {[*]} group
    regsub {first_stage.*$} $group first_stage group
    dict lappend groups $group $name
  }
  return $groups
}

# ===========================================================================
# Gray buses of one corner
# ===========================================================================
set corner $::env(CORNER)
set check  "gray_report $corner"
set start  [clock seconds]

# ---------------------------------------------------------------------------
# Routed level, or the routed top linked flat with its partitions
# ---------------------------------------------------------------------------
# At the top the buses are timed under each copy with the top's trees
# ahead of the partition's, and with the partition's own bounds.
set scopes {""}
set buses [dict get $gray_buses $::env(DESIGN)]
if {[info exists partition_master]} {
  set copies [read_flat_design $check $corner [flat_top_stage $check]]
  read_flat_constraints $check func final $copies
  foreach copy $copies {
    set instance [get_full_name $copy]
    lappend scopes $instance/
    foreach {bus launch capture} [dict get $gray_buses $partition_master] {
      lappend buses $instance/$bus $instance/$launch $instance/$capture
    }
  }
  set label "routed top and partitions linked flat, extracted parasitics"
} else {
  read_routed_level $check $corner
  set_propagated_clock [all_clocks]
  set label "routed, extracted parasitics"
}

# ---------------------------------------------------------------------------
# Each bit: launch latency, data delay, capture latency
# ---------------------------------------------------------------------------
# The delay counts from the pointer flop's clock pin to the first stage,
# without clock latency, as the constraint bounds it. The bit's arrival adds
# the launch clock's latency and takes off the capture clock's, so that the
# skew covers the trees on both sides as well as the wires.
set dir [report_dir]
set out [open $dir/gray_$corner.rpt w]
puts $out "Gray pointer buses of $::env(DESIGN), corner $corner ($label)"
puts $out [format "Limits: %.0f ps from launch to the first stage, %.0f ps of skew between the bits of a bus." \
  $gray_delay_max $gray_skew_max]
puts $out ""
puts $out [format "%-26s %4s %10s %10s %10s %10s %10s" bus bit launch_ps delay_ps capture_ps arrival_ps slack_ps]

set failed {}
set summary {}
set worst_delay {0.0 -}
set worst_skew  {0.0 -}
foreach {bus launch_pattern capture_pattern} $buses {
  set launches [bus_bits $check $bus $launch_pattern]
  set captures [bus_bits $check $bus $capture_pattern]
  if {[lsort -integer [dict keys $launches]] ne [lsort -integer [dict keys $captures]]} {
    stop $check "$bus: pointer bits [dict keys $launches] and synchronizer bits [dict keys $captures] differ"
  }

  set arrivals {}
  set delays {}
  set periods {}
  foreach index [lsort -integer [dict keys $launches]] {
    set launch  [dict get $launches $index]
    set capture [dict get $captures $index]
    set ends [find_timing_paths -from $launch -to $capture -path_delay max]
    if {[llength $ends] != 1} {
      stop $check "$bus bit $index: no timed path from [get_full_name $launch] to [get_full_name $capture]"
    }
    set end [lindex $ends 0]
    if {[get_property $end required] > $gray_delay_max} {
      stop $check "$bus bit $index: the path is timed by its clocks, not by a bound of $gray_delay_max ps"
    }
    set delay [get_property $end arrival]
    set slack [get_property $end slack]
    set launch_pin  [clock_pin $launch]
    set capture_pin [clock_pin $capture]
    if {$launch_pin eq "" || $capture_pin eq ""} {
      stop $check "$bus bit $index: no single clock pin on its flops"
    }
    set launch_latency  [get_property $launch_pin arrival_max_rise]
    set capture_latency [get_property $capture_pin arrival_max_rise]
    set arrival [expr {$launch_latency + $delay - $capture_latency}]
    lappend arrivals $arrival
    lappend delays $delay
    foreach clock [list [get_property $end startpoint_clock] [get_property $end endpoint_clock]] {
      lappend periods [get_property $clock period]
    }
    puts $out [format "%-26s %4d %10.1f %10.1f %10.1f %10.1f %10.1f" \
      $bus $index $launch_latency $delay $capture_latency $arrival $slack]
    if {$delay > $gray_delay_max || $slack < 0} {
      lappend failed [format "%s bit %d delay %.1f ps, slack %.1f ps" $bus $index $delay $slack]
    }
  }

  set delay [tcl::mathfunc::max {*}$delays]
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set period [tcl::mathfunc::min {*}$periods]
  if {$period <= $gray_skew_max} {
    stop $check "$bus: period $period ps of the faster clock is below the skew limit"
  }
  lappend summary [format "%-26s %4d bits, worst delay %6.1f ps, skew %6.1f ps (faster clock period %.1f ps)" \
    $bus [llength $arrivals] $delay $skew $period]
  if {$skew > $gray_skew_max} {
    lappend failed [format "%s skew %.1f ps" $bus $skew]
  }
  if {$delay > [lindex $worst_delay 0]} {
    set worst_delay [list $delay $bus]
  }
  if {$skew > [lindex $worst_skew 0]} {
    set worst_skew [list $skew $bus]
  }
}
if {[llength $summary] == 0} {
  stop $check "no Gray bus listed for $::env(DESIGN)"
}

# ---------------------------------------------------------------------------
# Every synchronized bus is listed
# ---------------------------------------------------------------------------
set listed {}
foreach {bus launch capture} $buses {
  foreach cell [get_cells -quiet $capture] {
    dict set listed [get_full_name $cell] $bus
  }
}
set groups {}
set single 0
foreach scope $scopes {
  dict for {group names} [synchronizer_groups $scope] {
    if {[llength $names] == 1} {
      incr single
      continue
    }
    set owners [lsort -unique [lmap name $names {
      expr {[dict exists $listed $name] ? [dict get $listed $name] : "none"}
    }]]
    if {[llength $owners] != 1 || $owners eq "none"} {
      stop $check "$group: [llength $names] synchronized bits that no listed bus covers whole"
    }
    lappend groups $group [llength $names] $owners
  }
}

puts $out ""
puts $out [join $summary \n]
puts $out [format "%-26s worst delay %.1f ps (%s), worst skew %.1f ps (%s)" all \
  {*}$worst_delay {*}$worst_skew]
puts $out ""
puts $out "Synchronizer groups of more than one bit, and the bus that each carries:"
foreach {group count bus} $groups {
  puts $out [format "  %-60s %3d  %s" $group $count $bus]
}
puts $out "Single-bit synchronizers, which carry no bus: $single"
close $out
puts [read_text $check $dir/gray_$corner.rpt]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set elapsed [expr {[clock seconds] - $start}]
if {[llength $failed] > 0} {
  puts "FAIL $check: [join $failed {, }], $elapsed s"
  exit 1
}
puts "PASS $check: [llength $summary] buses within delay and skew limits, $elapsed s"
