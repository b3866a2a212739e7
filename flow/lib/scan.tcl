# ============================================================================
# scan.tcl : scan flop swap and chain stitching by placement
# ============================================================================

# The kit's scan flops have only QN, so every chain inverts at each stage.
# They have no asynchronous reset, which the RTL doesn't use.
proc scan_twin {name} {
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> size library]} {
    return SDFH${size}_$library
  }
  if {[regexp {^DFFLQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> size library]} {
    return SDFL${size}_$library
  }
  return ""
}

# Area of the given flops once swapped for their scan twins
proc scan_area_um2 {insts} {
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
  return $area
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Each flop is replaced by its scan twin under the same name, with its
# connections, group and place. SE goes to the scan enable, SI stays open
# until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match DFF* [$master getName]]} {
      continue
    }
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      error "no scan twin for [$inst getName] ([$master getName])"
    }
    set twin [$db findMaster $twin_name]
    set name     [$inst getName]
    set group    [$inst getGroup]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $enable_net
    $new setLocation {*}$location
    $new setOrient $orient
    $new setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $new
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------
# The port behind a clock pin, through buffers, inverters and clock gates
proc clock_source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# Flops are taken in bands of rows, alternating in x, so that each link is
# short. A chain never ends on a synchronizer's first stage, because the
# scan output would then carry a possibly metastable value.
proc order_by_location {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops behind one clock gate follow each other, so that the shift path
# crosses between gated and free-running branches of the tree only at the
# ends of a group. The groups are ordered by the place of their first flop.
proc order_by_clock_net {flops band} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set heads {}
  set members [dict create]
  dict for {net group} $groups {
    set ordered [order_by_location $group $band]
    set head [lindex $ordered 0]
    lappend heads $head
    dict set members [$head getName] $ordered
  }
  set chain {}
  foreach head [order_by_location $heads $band] {
    set chain [concat $chain [dict get $members [$head getName]]]
  }
  return $chain
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc stitch_scan_chains {chains in_port out_port last_excluded {band_um 10.0} {order order_by_location}} {
  set block [ord::get_db_block]
  set band  [expr {round($band_um * [$block getDbUnitsPerMicron])}]
  set domains {}
  foreach flop [scan_flops] {
    dict lappend domains [clock_source_port [$flop findITerm CLK]] $flop
  }
  foreach {index clock} $chains {
    if {![dict exists $domains $clock]} {
      error "scan chain $index: no flops on $clock"
    }
    set chain [$order [dict get $domains $clock] $band]
    dict unset domains $clock

    # Move the last flop that is no synchronizer stage to the end
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match $last_excluded [[lindex $chain $last] getName]]} {
        break
      }
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set previous [port_net $block "$in_port\[$index\]"]
    foreach flop $chain {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $block $flop QN]
    }

    # The RTL ties the scan output low; the tie cell goes if nothing else reads it
    set out [$block findBTerm "$out_port\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      remove_unread_driver $old
    }
    $out connect $previous
    puts "scan: chain $index on $clock, [llength $chain] flops"
  }
  dict for {clock flops} $domains {
    error "scan: [llength $flops] flops on '$clock' belong to no chain"
  }
}

proc remove_unread_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# The enable is held by case analysis, so setup repair sees its tree as
# free to rebuild, and merged leaves into nets of over 70 enable pins. The
# tree is held from the clock tree stage on, and released only for design
# repair of its slew.
proc hold_scan_enable_tree {port hold} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    $net setDoNotTouch $hold
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch $hold
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
}
