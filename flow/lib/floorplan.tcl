# ============================================================================
# floorplan.tcl : grid snapping and object queries for floorplans
# ============================================================================

set site_name    asap7sc7p5t
set site_width   0.054
set row_height   0.270
set tap_cell     TAPCELL_ASAP7_75t_R

# Rows and M4 tracks (0.048 pitch) meet every 2.16 um, so a macro whose
# origin lies on that grid has its M4 pins on tracks.
set macro_y_grid 2.16

# ---------------------------------------------------------------------------
# Units and grids
# ---------------------------------------------------------------------------
proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc find_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return $names
}

proc is_register {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc inst_area_um2 {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
  return $area
}

# Cell and macro area of the netlist before any layout cell is added
proc measure_netlist_area {} {
  set macros {}
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  return [dict create cells_um2 [inst_area_um2 $cells] macros_um2 [inst_area_um2 $macros]]
}

# Registers that capture the given input ports through a few gates at most
proc registers_fed_by_ports {ports {depth 3}} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set registers {}
  set seen {}
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set master [$inst getMaster]
        if {[is_register $master]} {
          lappend registers $inst
        } elseif {![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Driver of a net, as an instance terminal, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Registers that drive the given output ports through a few gates at most
proc registers_driving_ports {ports {depth 3}} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return [registers_in_fanin $nets $depth]
}

# Registers in the fan-in of the given nets, through logic alone, and with
# -logic the gates on the way too
proc registers_in_fanin {nets depth {with_logic ""}} {
  set registers {}
  set seen {}
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set master [$inst getMaster]
      if {[is_register $master]} {
        lappend registers $inst
      } elseif {![$master isBlock]} {
        if {$with_logic eq "-logic"} {
          lappend registers $inst
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Data input nets of registers
proc register_data_nets {registers} {
  set nets {}
  foreach register $registers {
    set net [[$register findITerm D] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Registers whose clock comes straight from a clock gate
proc registers_behind_clock_gates {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[is_register [$load getMaster]]} {
        lappend registers $load
      }
    }
  }
  return $registers
}

# A region in um that holds the given instances; others may enter it
proc make_band {name insts box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "band %s: %d cells, %.1f um2, box %s" $name [llength $insts] \
    [inst_area_um2 $insts] $box]
  return $region
}
