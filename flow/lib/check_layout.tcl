# ============================================================================
# check_layout.tcl : placed design against floorplan and scan targets
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(LEVEL_DIR)/setup.tcl

read_platform_lefs
read_def $::env(STAGE_DIR)/$::env(DESIGN).def

set block    [ord::get_db_block]
set failures 0

proc verdict {name pass detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$pass ? "ok" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr failures
  }
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Boxes are lists {x0 y0 x1 y1} in database units
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
set figures [measure_utilization]
set share [expr {[dict get $figures utilization_pct] / 100.0}]
verdict utilization [expr {$share <= $placed_utilization_max}] \
  [format "%.1f %% placed, at most %.1f %%" [expr {100 * $share}] [expr {100 * $placed_utilization_max}]]
# The floorplan stage's own figure, with taps, within a point of the target
set start ""
set report $::env(DESIGN_DIR)/floorplan/utilization.rpt
if {[file exists $report]} {
  set handle [open $report]
  regexp {utilization_pct\s+([0-9.]+)} [read $handle] -> start
  close $handle
}
verdict start_utilization [expr {$start ne "" && abs($start - 100 * $target_utilization) <= 1.0 && \
  abs($core_utilization - $target_utilization) < 1e-6}] \
  "floorplan at [expr {$start eq "" ? "unknown" : "$start %"}], target [expr {100 * $target_utilization}] %"

# ---------------------------------------------------------------------------
# Keep-outs: no cell inside, and the listed layers blocked over them
# ---------------------------------------------------------------------------
foreach {box layers} $target_keepouts {
  lassign $box x0 y0 x1 y1
  set area [list [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]]
  set inside 0
  foreach inst [$block getInsts] {
    if {[boxes_overlap [box_list [$inst getBBox]] $area]} {
      incr inside
    }
  }
  verdict keepout_cells [expr {$inside == 0}] "$inside instances in $box"
  foreach layer $layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] eq $layer && [box_covers [box_list $shape] $area]} {
        set covered 1
      }
    }
    verdict keepout_$layer $covered "$layer blocked over $box"
  }
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
set die [$block getDieArea]
proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
      }
    }
  }
  incr checked
  set actual [pin_side $bterm $die]
  if {$actual ne $expected} {
    lappend wrong "$name on $actual, not $expected"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
  "$checked pins, [llength $wrong] misplaced [lrange $wrong 0 4]"

# ---------------------------------------------------------------------------
# Macros: orientation, and a logic channel on the pin side
# ---------------------------------------------------------------------------
set allowed [dict get {west {R0 MX} east {MY R180}} $macro_pin_side]
lassign [box_list [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set channel [um_to_dbu $macro_channel_min]
foreach macro [find_macros] {
  set orient [$macro getOrient]
  lassign [box_list [$macro getBBox]] x0 y0 x1 y1
  if {$orient in {R0 MX}} {
    set face [list [expr {$x0 - $channel}] $y0 $x0 $y1]
  } else {
    set face [list $x1 $y0 [expr {$x1 + $channel}] $y1]
  }
  set open [expr {[lindex $face 0] >= $core_x0 && [lindex $face 2] <= $core_x1}]
  foreach other [find_macros] {
    if {$other ne $macro && [boxes_overlap [box_list [$other getBBox]] $face]} {
      set open 0
    }
  }
  verdict macro_orientation [expr {$orient in $allowed}] "[$macro getName] $orient, pins $macro_pin_side"
  verdict macro_pin_channel $open "[$macro getName] has $macro_channel_min um free on its pin side"
}

# ---------------------------------------------------------------------------
# Routing layers and supply pins
# ---------------------------------------------------------------------------
set top [layer_number $target_top_layer]
verdict routing_layers [expr {[layer_number $max_routing_layer] <= $top}] \
  "routing up to $max_routing_layer, target $target_top_layer"
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $high] == 0}] "[llength $high] pins above $target_top_layer"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict supply_pins [expr {$layers eq $power_pin_layer}] "[$net getName] pins on $layers"
}

# ---------------------------------------------------------------------------
# Threshold share
# ---------------------------------------------------------------------------
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr logic
  if {[string match *_SL $name]} {
    incr slvt
  }
}
verdict slvt_share [expr {$slvt <= $target_slvt_share * $logic}] \
  [format "%d of %d cells, %.1f %%" $slvt $logic [expr {100.0 * $slvt / max($logic, 1)}]]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is followed from its scan input through SI and QN, across
# buffers and inverters, to its scan output.
proc next_scan_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads [list net [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

set on_chain {}
foreach {index clock} $scan_chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set foreign 0
  set last ""
  set end ""
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [next_scan_load $net] {
      lassign $load kind object
      switch $kind {
        flop {
          incr length
          dict set on_chain [$object getName] $index
          if {[clock_source_port [$object findITerm CLK]] ne $clock} {
            incr foreign
          }
          set last $object
          lappend pending [[$object findITerm QN] getNet]
        }
        net {
          lappend pending $object
        }
        port {
          set end $object
        }
      }
    }
  }
  verdict scan_chain_$index [expr {$end eq "scan_out\[$index\]" && $length > 0}] \
    "$length flops from scan_in\[$index\] to '$end'"
  verdict scan_clock_$index [expr {$foreign == 0}] "$foreign flops not on $clock"
  set last_name [expr {$last eq "" ? "" : [$last getName]}]
  verdict scan_end_$index [expr {![string match $sync_first_stage $last_name]}] \
    "chain ends on $last_name"
}
set flops [scan_flops]
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
verdict scan_flops [expr {$plain == 0}] "$plain flops without scan"
verdict scan_coverage [expr {[dict size $on_chain] == [llength $flops]}] \
  "[dict size $on_chain] of [llength $flops] scan flops on a chain"

# Scan enable: every SE pin reached through buffers and inverter pairs, by
# a tree, and never inverted
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set pending [list $enable_net 0]
set reached 0
set inverted 0
set direct 0
set widest 0
while {[llength $pending] > 0} {
  lassign $pending net parity
  set pending [lrange $pending 2 end]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
      incr inverted $parity
      if {$net eq $enable_net} {
        incr direct
      }
    } elseif {[regexp {^(BUF|INV)} $master kind]} {
      set next [expr {$kind eq "INV" ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] $next
        }
      }
    }
  }
}
set enables 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SE] ne "NULL"} {
    incr enables
  }
}
verdict scan_enable [expr {$reached == $enables && $inverted == 0}] \
  "$reached of $enables SE pins on $scan_enable_port, $inverted inverted"
# A tree: the port net is short and no net of the tree drives more than a
# leaf's worth of enable pins
set root_max 16
set leaf_max 64
set root [llength [$enable_net getITerms]]
verdict scan_enable_tree [expr {$root <= $root_max && $widest <= $leaf_max}] \
  "port net $root pins ($direct enable pins), widest net $widest pins"

# ---------------------------------------------------------------------------
# Short rows beside macros get no taps
# ---------------------------------------------------------------------------
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < [um_to_dbu $macro_channel_min]} {
    incr short
  }
}
verdict short_rows [expr {$short == 0}] "$short rows under $macro_channel_min um"

puts [expr {$failures == 0 ? "layout check passed" : "layout check FAILED: $failures"}]
exit [expr {$failures == 0 ? 0 : 1}]
