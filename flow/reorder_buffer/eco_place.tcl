# ============================================================================
# eco_place.tcl : functional ECO cones copied into the routed top
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(LEVEL_DIR)/setup.tcl

read_corners {SS FF}
read_db $::env(ECO_START_DIR)/$::env(DESIGN).odb
read_tree_sdc
platform_settings

set db    [ord::get_db]
set block [ord::get_db_block]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getLocation]
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
# The edits name new cells eco_N and new nets eco_net_N. Register and port
# references resolve to the net on that pin of the routed database.
set new_insts   {}
set new_nets    {}
set registers   {}
set old_nets    {}
set touched     {}
set tie_count   0

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc iterm_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "eco_q_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
    lappend ::new_nets $net
  }
  return $net
}

proc find_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $name"
  }
  return $iterm
}

# New loads on a net of the start hang behind a buffer of their own next
# to the net's driver, so that the start's paths see one small pin more
set taps [dict create]
set anchors [dict create]
proc eco_tap {net} {
  global taps anchors
  set name [$net getName]
  if {[dict exists $taps $name]} {
    return [dict get $taps $name]
  }
  set block [ord::get_db_block]
  set count [expr {[dict size $taps] + 1}]
  set buffer [odb::dbInst_create $block [master_of BUFx2_ASAP7_75t_R] "eco_tap_$count"]
  set output [odb::dbNet_create $block "eco_tap_net_$count"]
  lappend ::new_insts $buffer
  lappend ::new_nets $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
  }
  dict set anchors [$buffer getName] [list [$box xMin] [$box yMin]]
  dict set taps $name $output
  lappend ::touched $name
  return $output
}

proc resolve {reference} {
  set block [ord::get_db_block]
  switch -- [lindex $reference 0] {
    net {
      set net [$block findNet [lindex $reference 1]]
    }
    register {
      set net [iterm_net [find_iterm [lindex $reference 1] [lindex $reference 2]]]
    }
    pin {
      set net [eco_tap [iterm_net [find_iterm [lindex $reference 1] [lindex $reference 2]]]]
    }
    port {
      set net [eco_tap [[$block findBTerm [lindex $reference 1]] getNet]]
    }
    constant {
      set cell [expr {[lindex $reference 1] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set pin  [expr {[lindex $reference 1] ? "H" : "L"}]
      set tie  [odb::dbInst_create $block [master_of $cell] "eco_tie_[incr ::tie_count]"]
      lappend ::new_insts $tie
      set net [odb::dbNet_create $block "eco_tie_net_$::tie_count"]
      lappend ::new_nets $net
      [$tie findITerm $pin] connect $net
    }
    default {
      error "eco: reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $reference"
  }
  return $net
}

proc eco_net {name} {
  lappend ::new_nets [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_cell {name cell} {
  lappend ::new_insts [odb::dbInst_create [ord::get_db_block] [master_of $cell] $name]
}

# A new inverter or buffer on a net of the start stands next to its
# driver in place of a tap
proc eco_connect {name pin reference} {
  set iterm [find_iterm $name $pin]
  set inputs 0
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isInputSignal]} {
      incr inputs
    }
  }
  if {[lindex $reference 0] eq "pin" && $inputs == 1 && [$iterm isInputSignal]} {
    set net [iterm_net [find_iterm [lindex $reference 1] [lindex $reference 2]]]
    anchor [$iterm getInst] $net
  } else {
    set net [resolve $reference]
  }
  $iterm connect $net
  lappend ::touched [$net getName]
}

proc anchor {inst net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set box [[$driver getInst] getBBox]
  dict set ::anchors [$inst getName] [list [$box xMin] [$box yMin]]
}

# New registers are scan flops from the start, their enable on the scan
# enable tree
proc eco_register {name cell} {
  set twin [scan_twin $cell]
  if {$twin eq ""} {
    error "eco: no scan twin for $name ($cell)"
  }
  set inst [odb::dbInst_create [ord::get_db_block] [master_of $twin] [string map {[ \\[ ] \\]} $name]]
  lappend ::new_insts $inst
  lappend ::registers $inst
}

# A new register whose input is a net of the start, or the output of an
# anchored cell, stands next to that net's driver
proc eco_endpoint {endpoint reference} {
  set iterm [find_iterm [lindex $endpoint 1] [lindex $endpoint 2]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_nets [$old getName]
    lappend ::touched [$old getName]
    $iterm disconnect
  }
  if {[lindex $endpoint 0] eq "register" && [lindex $reference 0] eq "pin"} {
    set net [iterm_net [find_iterm [lindex $reference 1] [lindex $reference 2]]]
  } else {
    set net [resolve $reference]
  }
  $iterm connect $net
  lappend ::touched [$net getName]
  if {[lindex $endpoint 0] eq "register"} {
    set driver [net_driver $net]
    if {$driver ne "NULL" && ([dict exists $::start_insts [[$driver getInst] getName]]
                              || [dict exists $::anchors [[$driver getInst] getName]])} {
      anchor [$iterm getInst] $net
    }
  }
}

# The clock of a new register is joined after placement, to a leaf next to it
set clocked {}
proc eco_clock {name pin port} {
  lappend ::clocked [list $name $pin $port]
}

source $::env(STAGE_DIR)/edits.tcl

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
# Cells that drive nothing once the endpoints have moved are removed, back
# to the registers, macros and ports. Their input nets lose a pin and are
# routed again.
set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL)} $master]} {
    continue
  }
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          set busy 1
        }
      }
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal] && [$input_net getSigType] eq "SIGNAL"} {
      lappend pending [$input_net getName]
      lappend touched [$input_net getName]
    }
  }
  lappend removed [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_insts] cells added, [llength $removed] removed, [llength $new_nets] nets added"

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------
# Each new cell starts at the middle of the placed pins it connects to,
# found again over a few passes for cells that connect only to new ones.
# The legalizer then moves only the new cells: the rest are locked.
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
dict for {name location} $anchors {
  set inst [$block findInst $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  dict set placed $name 1
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $anchors [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $start_insts [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
          lassign [pin_center $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ---------------------------------------------------------------------------
# Clocks, enables and chains of the new registers
# ---------------------------------------------------------------------------
# Each new register takes the clock leaf and the scan enable net of the
# nearest register on the same clock.
proc nearest_register {inst port} {
  set block [ord::get_db_block]
  lassign [pin_center [$inst findITerm CLK]] x y
  set best ""
  set best_distance 1e18
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $::registers $other] >= 0} {
      continue
    }
    set box [$other getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    if {[[$other findITerm CLK] getNet] eq "NULL" || [ungated_leaf_net $other $port] eq "NULL"} {
      continue
    }
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no register on $port near [$inst getName]"
  }
  return $best
}

# The scan enable tree and the clock nets are held against repair
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

set clocks {}
foreach entry $clocked {
  lassign $entry name pin port
  set inst [$block findInst $name]
  set neighbour [nearest_register $inst $port]
  set clock_net [[$neighbour findITerm CLK] getNet]
  connect_held [$inst findITerm $pin] $clock_net
  connect_held [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
  lappend touched [$clock_net getName] [[[$neighbour findITerm SE] getNet] getName]
  lappend clocks [list $name [$clock_net getName]]
}

# The new registers form one stretch of scan chain, nearest first, put in
# ahead of one register of the merge, so that the chain changes at a
# single register of the start.
set eco_chain_register {u_window_drops.pulse$_SDFF_PP0_}
set chain_end [$block findInst $eco_chain_register]
if {$chain_end eq "NULL"} {
  error "eco: no register $eco_chain_register for the chain"
}
set chain_net [[$chain_end findITerm SI] getNet]
set driver [net_driver $chain_net]
lassign [pin_center $driver] x y
set left $registers
set chain_order {}
while {[llength $left] > 0} {
  set best ""
  set best_distance 1e18
  foreach inst $left {
    lassign [pin_center [$inst findITerm SI]] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend chain_order $best
  set left [lsearch -all -inline -not -exact $left $best]
  lassign [pin_center [$best findITerm QN]] x y
}
# Each link goes through a buffer at the register it feeds: sign-off
# timed a bare link between two new registers with 0.6 ps of hold at FF.
proc scan_link {net iterm} {
  set block [ord::get_db_block]
  set count [expr {[llength $::scan_buffers] + 1}]
  set buffer [odb::dbInst_create $block [master_of BUFx2_ASAP7_75t_R] "eco_scan_$count"]
  set output [odb::dbNet_create $block "eco_scan_net_$count"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::scan_buffers $buffer
  lappend ::new_insts $buffer
  lappend ::new_nets $output
  lappend ::touched [$net getName] [$output getName]
}

set scan_buffers {}
[$chain_end findITerm SI] disconnect
foreach inst $chain_order {
  scan_link $chain_net [$inst findITerm SI]
  set chain_net [iterm_net [$inst findITerm QN]]
}
scan_link $chain_net [$chain_end findITerm SI]

# ---------------------------------------------------------------------------
# Repair of the new logic
# ---------------------------------------------------------------------------
# On estimated wires, with every cell and net of the start held, so that
# only the new cells are sized and only their own nets buffered. The held
# flags of the start come back afterwards.
set held_before [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    if {[$inst isDoNotTouch]} {
      dict set held_before [$inst getName] 1
    } else {
      $inst setDoNotTouch 1
    }
  }
}
set new_net_names [lsort [lmap net $new_nets {$net getName}]]
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  if {[lsearch -exact -sorted $new_net_names [$net getName]] < 0} {
    $net setDoNotTouch 1
    lappend released $net
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20
foreach net $released {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && ![dict exists $held_before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    incr added
  } elseif {[dict get $start_insts $name] ne [$inst getLocation]} {
    incr moved
  }
}
set touched_names [lsort -unique [lmap name $touched {
  expr {[$block findNet $name] eq "NULL" ? [continue] : $name}
}]]
set handle [open $::env(STAGE_DIR)/start_cells.txt w]
puts $handle [join [dict keys $start_insts] \n]
close $handle
set handle [open $::env(STAGE_DIR)/touched_nets.txt w]
puts $handle [join $touched_names \n]
close $handle

set out [open $::env(STAGE_DIR)/eco_place.rpt w]
puts $out [format "%-20s %s" cells_added $added]
puts $out [format "%-20s %s" cells_removed [llength $removed]]
puts $out [format "%-20s %s" cells_moved $moved]
puts $out [format "%-20s %s" nets_touched [llength $touched_names]]
foreach entry $clocks {
  puts $out [format "register %s: clock %s" {*}$entry]
}
puts $out "chain: [join [lmap inst $chain_order {$inst getName}] { > }] > $eco_chain_register"
foreach entry $removed {
  puts $out [format "removed %s (%s)" {*}$entry]
}
close $out

save_stage
