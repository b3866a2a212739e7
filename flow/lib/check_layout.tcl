# ============================================================================
# check_layout.tcl : placed design against floorplan and scan targets
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/targets.tcl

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

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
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
# A variant's final layout is held to the floorplan of the level it came from
if {[info exists ::env(FLOORPLAN_DIR)]} {
  set report $::env(FLOORPLAN_DIR)/utilization.rpt
} else {
  set report $::env(DESIGN_DIR)/floorplan/utilization.rpt
}
if {[file exists $report]} {
  set handle [open $report]
  regexp {utilization_pct\s+([0-9.]+)} [read $handle] -> start
  close $handle
}
verdict start_utilization [expr {$start ne "" && abs($start - 100 * $target_utilization) <= 1.0 && \
  abs($core_utilization - $target_utilization) < 1e-6}] \
  "floorplan at [expr {$start eq "" ? "unknown" : "$start %"}], target [expr {100 * $target_utilization}] %"

# ---------------------------------------------------------------------------
# Keep-outs: placed by share of the die, no cell inside, layers blocked
# ---------------------------------------------------------------------------
set die [$block getDieArea]
set tolerance [expr {[info exists target_keepout_tolerance] ? $target_keepout_tolerance : 0.0}]
foreach {shape layers} $target_keepouts {
  lassign $shape width height x_share y_share
  set centre_x [expr {$x_share * [dbu_to_um [$die dx]]}]
  set centre_y [expr {$y_share * [dbu_to_um [$die dy]]}]
  set area ""
  foreach blockage [$block getBlockages] {
    lassign [box_list [$blockage getBBox]] x0 y0 x1 y1
    if {![$blockage isSoft] && $x1 - $x0 == [um_to_dbu $width] && $y1 - $y0 == [um_to_dbu $height] && \
      abs([dbu_to_um [expr {($x0 + $x1) / 2.0}]] - $centre_x) <= $tolerance && \
      abs([dbu_to_um [expr {($y0 + $y1) / 2.0}]] - $centre_y) <= $tolerance} {
      set area [list $x0 $y0 $x1 $y1]
    }
  }
  set wanted [format "%.1f x %.1f um at %.2f %.2f" $width $height $centre_x $centre_y]
  verdict keepout_place [expr {$area ne ""}] "$wanted, [expr {$area eq "" ? "no blockage" : "blockage $area"}]"
  if {$area eq ""} {
    continue
  }
  set inside 0
  foreach inst [$block getInsts] {
    if {[boxes_overlap [box_list [$inst getBBox]] $area]} {
      incr inside
    }
  }
  verdict keepout_cells [expr {$inside == 0}] "$inside instances in $area"
  foreach layer $layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [box_covers [box_list $box] $area]} {
        set covered 1
      }
    }
    verdict keepout_$layer $covered "$layer blocked over $area"
  }
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
proc pin_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc listed_side {name sides} {
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

# A pin that the targets name must sit on their side, and the pin settings
# must agree. Other pins follow the settings.
set wrong {}
set disagree {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set target [listed_side $name $target_pin_sides]
  set setting [listed_side $name $pin_sides]
  if {$target ne "" && $setting ne $target} {
    lappend disagree "$name set $setting, target $target"
  }
  set expected [expr {$target ne "" ? $target : $setting}]
  incr checked
  set actual [pin_side $bterm $die]
  if {$actual ne $expected} {
    lappend wrong "$name on $actual, not '$expected'"
  }
}
verdict pin_sides [expr {$checked > 0 && [llength $wrong] == 0}] \
  "$checked pins, [llength $wrong] misplaced [lrange $wrong 0 4]"
verdict pin_settings [expr {[llength $disagree] == 0}] \
  "[llength $disagree] pins set against the targets [lrange $disagree 0 4]"

# Partitions by index, from the level's instance pattern
set partitions {}
foreach macro [find_macros] {
  if {[info exists partition_master] && [[$macro getMaster] getName] eq $partition_master} {
    if {![regexp $partition_pattern [plain_name $macro] -> index]} {
      error "partition [$macro getName] does not match $partition_pattern"
    }
    dict set partitions $index $macro
  }
}

if {[info exists target_partition_ports]} {
  set stray {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {![regexp $target_partition_ports [$bterm getName] -> index]} {
      continue
    }
    incr ports
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists $partitions $index]} {
      lappend stray "[$bterm getName] has no partition $index"
      continue
    }
    set under [[dict get $partitions $index] getBBox]
    if {$x < [$under xMin] || $x > [$under xMax]} {
      lappend stray "[$bterm getName] at [dbu_to_um $x]"
    }
  }
  verdict ports_under_partition [expr {$ports > 0 && [llength $stray] == 0}] \
    "$ports ports, [llength $stray] beside their partition [lrange $stray 0 4]"
}

if {[info exists target_centred_pins]} {
  foreach {name side} $target_centred_pins {
    set bterm [$block findBTerm $name]
    set pass 0
    set detail "$name missing"
    if {$bterm ne "NULL"} {
      set box [$bterm getBBox]
      set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set pitch [[$pin getTechLayer] getPitch]
      if {$side in {north south}} {
        set offset [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]
      } else {
        set offset [expr {([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]
      }
      set pass [expr {[pin_side $bterm $die] eq $side && abs($offset) <= $pitch}]
      set detail [format "%s on %s, %.3f um from the middle of the %s edge" $name \
        [pin_side $bterm $die] [dbu_to_um $offset] $side]
    }
    verdict centred_pin $pass $detail
  }
}

# ---------------------------------------------------------------------------
# Macros: orientation, and a logic channel on the pin side
# ---------------------------------------------------------------------------
# The orientation sets the pin side, R0 and MX west, MY and R180 east.
# Partitions count as obstacles for the channels but have rules of their own.
lassign [box_list [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set macros [find_macros]
foreach macro $macros {
  if {$macro in [dict values $partitions]} {
    continue
  }
  set name [plain_name $macro]
  set side ""
  foreach {pattern wanted width} $target_macro_sides {
    if {$side eq "" && [string match $pattern $name]} {
      set side $wanted
      set channel [um_to_dbu $width]
    }
  }
  if {$side eq ""} {
    verdict macro_orientation 0 "$name has no target pin side"
    continue
  }
  set orient [$macro getOrient]
  lassign [box_list [$macro getBBox]] x0 y0 x1 y1
  if {$side eq "west"} {
    set face [list [expr {$x0 - $channel}] $y0 $x0 $y1]
  } else {
    set face [list $x1 $y0 [expr {$x1 + $channel}] $y1]
  }
  set open [expr {[lindex $face 0] >= $core_x0 && [lindex $face 2] <= $core_x1}]
  foreach other $macros {
    if {$other ne $macro && [boxes_overlap [box_list [$other getBBox]] $face]} {
      set open 0
    }
  }
  verdict macro_orientation [expr {$orient in [dict get {west {R0 MX} east {MY R180}} $side]}] \
    "$name $orient, pins $side"
  verdict macro_pin_channel $open \
    [format "%s has %.2f um free on its pin side" $name [dbu_to_um $channel]]
}

# Partitions in one row, each upright, with narrow channels between them
if {[dict size $partitions] > 0} {
  set previous ""
  foreach index [lsort -integer [dict keys $partitions]] {
    set partition [dict get $partitions $index]
    verdict partition_orient [expr {[$partition getOrient] eq $target_partition_orientation}] \
      "[$partition getName] [$partition getOrient]"
    if {$previous ne ""} {
      set gap [dbu_to_um [expr {[[$partition getBBox] xMin] - [[$previous getBBox] xMax]}]]
      set level [expr {[[$partition getBBox] yMin] == [[$previous getBBox] yMin]}]
      verdict partition_row [expr {$level && $gap >= 0 && $gap <= $target_partition_channel_max}] \
        [format "%s to %s, %.3f um channel, at most %.1f um" [$previous getName] \
          [$partition getName] $gap $target_partition_channel_max]
    }
    set previous $partition
  }
}

# ---------------------------------------------------------------------------
# Routing layers and supply pins
# ---------------------------------------------------------------------------
set top [layer_number $target_top_layer]
verdict routing_layers [expr {[layer_number $max_routing_layer] <= $top}] \
  "routing up to $max_routing_layer, target $target_top_layer"
set high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $target_top_layer"
verdict supply_setting [expr {$power_pin_layer in $target_supply_layers}] \
  "supply pins set on $power_pin_layer, targets $target_supply_layers"

proc subset {items set} {
  foreach item $items {
    if {$item ni $set} {
      return 0
    }
  }
  return 1
}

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
  verdict supply_pins [expr {[llength $layers] > 0 && [subset $layers $target_supply_layers]}] \
    "[$net getName] pins on $layers, targets $target_supply_layers"
  set grid {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend grid [[$wire getTechLayer] getName]
      }
    }
  }
  verdict supply_grid [subset $target_supply_layers [lsort -unique $grid]] \
    "[$net getName] straps on [lsort -unique $grid]"
}

# The partitions' own supply pins, where the top's grid lands on them
if {[info exists target_partition_supply_layers]} {
  foreach master [lsort -unique [lmap partition [dict values $partitions] {$partition getMaster}]] {
    set layers {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            lappend layers [[$shape getTechLayer] getName]
          }
        }
      }
    }
    set layers [lsort -unique $layers]
    verdict partition_supply [expr {$layers eq $target_partition_supply_layers}] \
      "[$master getName] supply pins on $layers, target $target_partition_supply_layers"
  }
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
# A chain is followed link by link from its scan input, through buffers and
# inverters (synthesis also uses the clock inverters CKINVDC in logic; in
# run top-24 one stood in the core chain at placement), to the next SI pin, a partition's scan input or a scan output.
# Functional loads of a flop are left out. The read-data flops of the AHB
# slave drive output ports through their port buffers, so a trace that took
# any port as the end would stop at one of those.
proc chain_links {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst]
        }
      } elseif {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list pin "[$inst getName]/$pin"]
        }
      } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

# Returns the flops in chain order, the end reached and a fault, if any
proc trace_chain {net} {
  set flops {}
  set seen {}
  while {1} {
    set links [chain_links $net]
    if {[llength $links] != 1} {
      return [list $flops "" "[llength $links] links after [llength $flops] flops"]
    }
    lassign [lindex $links 0] kind object
    if {$kind ne "flop"} {
      return [list $flops $object ""]
    }
    if {[dict exists $seen $object]} {
      return [list $flops "" "loop at [$object getName]"]
    }
    dict set seen $object 1
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $flops "" "[$object getName] QN open"]
    }
  }
}

set on_chain {}
foreach {index clock} $scan_chains {
  lassign [trace_chain [[$block findBTerm "scan_in\[$index\]"] getNet]] chain end fault
  set foreign 0
  foreach flop $chain {
    dict set on_chain [$flop getName] $index
    if {[clock_source_port [$flop findITerm CLK]] ne $clock} {
      incr foreign
    }
  }
  verdict scan_chain_$index [expr {$end eq "scan_out\[$index\]" && [llength $chain] > 0}] \
    "[llength $chain] flops from scan_in\[$index\] to '$end' $fault"
  verdict scan_clock_$index [expr {$foreign == 0}] "$foreign flops not on $clock"
  set last_name [expr {[llength $chain] == 0 ? "" : [[lindex $chain end] getName]}]
  verdict scan_end_$index [expr {![string match $sync_first_stage $last_name]}] \
    "chain ends on $last_name"
}

# Chains through the partitions hold no flop of this level on either side
if {[info exists target_partition_chains]} {
  foreach {index partition chain} $target_partition_chains {
    lassign [trace_chain [[$block findBTerm "scan_in\[$index\]"] getNet]] flops end fault
    set wanted "$partition/scan_in\[$chain\]"
    verdict scan_chain_${index}_in [expr {$end eq $wanted && [llength $flops] == 0}] \
      "scan_in\[$index\] to '$end', [llength $flops] flops, want $wanted $fault"
    set inst [$block findInst $partition]
    set output [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm "scan_out\[$chain\]"]}]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      verdict scan_chain_${index}_out 0 "$partition/scan_out\[$chain\] missing or open"
      continue
    }
    lassign [trace_chain [$output getNet]] flops end fault
    verdict scan_chain_${index}_out [expr {$end eq "scan_out\[$index\]" && [llength $flops] == 0}] \
      "$partition/scan_out\[$chain\] to '$end', [llength $flops] flops $fault"
  }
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

# Scan enable: every SE pin and partition enable reached through buffers
# and inverter pairs, by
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
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE" || ([[$inst getMaster] isBlock] && $pin eq $scan_enable_port)} {
      incr reached
      incr inverted $parity
      if {$net eq $enable_net} {
        incr direct
      }
    } elseif {[regexp {^(BUF|INV|CKINVDC)} $master kind]} {
      set next [expr {$kind eq "BUF" ? $parity : 1 - $parity}]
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
  set master [$inst getMaster]
  if {[$master findMTerm SE] ne "NULL" || ([$master isBlock] && [$master findMTerm $scan_enable_port] ne "NULL")} {
    incr enables
  }
}
verdict scan_enable [expr {$reached == $enables && $inverted == 0}] \
  "$reached of $enables enable pins on $scan_enable_port, $inverted inverted"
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
  if {[$box dx] < [um_to_dbu $target_row_min_width]} {
    incr short
  }
}
verdict short_rows [expr {$short == 0}] "$short rows under $target_row_min_width um"

puts [expr {$failures == 0 ? "layout check passed" : "layout check FAILED: $failures"}]
exit [expr {$failures == 0 ? 0 : 1}]
