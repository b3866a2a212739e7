# ============================================================================
# clock.tcl : macro clock pins and clock tree figures
# ============================================================================

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked far
# from the registers that they talk to. Their clock pins are taken off the
# clock before the tree is built and joined to a leaf of the register tree
# next to each pin afterwards. Returns {instance pin net} triples.
proc detach_macro_clocks {} {
  set detached {}
  foreach macro [find_macros] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![iterm_is_clock $iterm]} {
        continue
      }
      lappend detached [list [$macro getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

proc iterm_is_clock {iterm} {
  set pin [get_pins -quiet [$iterm getName]]
  return [expr {[llength $pin] > 0 && [get_property $pin is_clock]}]
}

# A leaf of the tree that starts from the given net: a register clock pin
# whose net is driven by a tree buffer, traced back to the root through
# buffers and inverters alone, so that no clock gate lies in between
proc ungated_leaf_net {register root} {
  set net [[$register findITerm CLK] getNet]
  set leaf $net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "NULL"
    }
    if {[$net getName] eq $root} {
      return $leaf
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getBBox] ne ""} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each detached pin goes to the leaf net of the nearest register on the
# same clock root. A macro clock pin weighs as much as a dozen registers,
# so the leaf's driver becomes the given cell, to hold the leaf's slew.
proc attach_macro_clocks {detached driver} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if {[is_register [$inst getMaster]]} {
      lappend registers $inst
    }
  }
  foreach item $detached {
    lassign $item macro_name pin root
    set iterm [[$block findInst $macro_name] findITerm $pin]
    lassign [iterm_center $iterm] px py
    set best "NULL"
    set best_distance 0
    foreach register $registers {
      lassign [$register getLocation] rx ry
      set distance [expr {abs($rx - $px) + abs($ry - $py)}]
      if {$best ne "NULL" && $distance >= $best_distance} {
        continue
      }
      set leaf [ungated_leaf_net $register $root]
      if {$leaf ne "NULL"} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "no leaf of $root for $macro_name/$pin"
    }
    $iterm connect $best
    set leaf_driver [[net_driver $best] getInst]
    $leaf_driver swapMaster [[ord::get_db] findMaster $driver]
    puts [format "clock: %s/%s on %s, %.1f um from its register" $macro_name $pin \
      [$best getName] [dbu_to_um $best_distance]]
  }
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
# Latency of the rising edge at register clock pins, midway between early
# and late. The timer's arrivals span every loaded corner, so a session
# that reports this loads one. With a list of instance names, only those
# registers count. Returns {count least most mean} in ps.
proc register_latency {clock {only {}}} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] \
      -edge_triggered -clock_pins] {
    set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[llength $only] > 0 && $name ni $only} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early ne "" && $late ne ""} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $times] == 0} {
    return {0 0 0 0}
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

proc report_clock_figures {file {groups {}}} {
  set out [open $file w]
  puts $out [format "%-12s %-16s %6s %9s %9s %9s %9s" clock registers count least_ps most_ps mean_ps spread_ps]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set rows [list all {}]
    if {[dict exists $groups $name]} {
      lappend rows {*}[dict get $groups $name]
    }
    foreach {label only} $rows {
      lassign [register_latency $name $only] count low high mean
      puts $out [format "%-12s %-16s %6d %9.1f %9.1f %9.1f %9.1f" $name $label $count $low $high \
        $mean [expr {$high - $low}]]
    }
  }
  close $out
}
