# ============================================================================
# check_route.tcl : routed level against the route gate
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/targets.tcl

set failures 0

proc verdict {name pass detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$pass ? "ok" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr failures
  }
}

proc finish {} {
  global failures
  puts [expr {$failures == 0 ? "route check passed" : "route check FAILED: $failures"}]
  exit [expr {$failures == 0 ? 0 : 1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# A session checks either the layout or the timing of one mode. Each timing
# session holds every corner, because the constraints take their port
# budgets from the clock arrival at all the corners that a session holds.
set part ""
if {[info exists ::env(CHECK_PART)]} {
  set part $::env(CHECK_PART)
}
set mode ""
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set base $::env(STAGE_DIR)/$::env(DESIGN)
# The last routing stage: the routing stage, or the ECO stage after it
# where the level has one
set route_stage route
if {[info exists ::env(FINAL_SOURCE)]} {
  set route_stage $::env(FINAL_SOURCE)
}
set route_dir $::env(DESIGN_DIR)/$route_stage
if {[info exists ::env(PENDING_FILE)]} {
  set pending_file $::env(PENDING_FILE)
} else {
  set pending_file [file normalize $::env(FLOW_LIB)/../../signoff/pending]
}

if {$part eq "layout"} {
  set needed [list $base.def $route_dir/drc.rpt $route_dir/route_checks.rpt]
  set known 1
} else {
  set sdc_file [file join [file dirname $::env(SDC_FILE)] $::env(DESIGN).$mode.sdc]
  set needed [list $base.def $base.spef $sdc_file $pending_file]
  set known [expr {$part eq "timing" && $mode in $target_modes}]
}
set missing {}
foreach file $needed {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
verdict inputs [expr {[llength $missing] == 0 && $known}] \
  "part '$part' of layout timing, mode '$mode' of $target_modes, [llength $missing] files missing $missing"
if {$failures > 0} {
  finish
}

# ---------------------------------------------------------------------------
# Layout checks
# ---------------------------------------------------------------------------
# Pin shapes of a macro off their routing tracks
proc off_track {block iterm} {
  set faults 0
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      incr faults
      continue
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
      set tracks [$grid getGridY]
    } else {
      set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set tracks [$grid getGridX]
    }
    if {[lsearch -sorted -integer -exact $tracks $centre] < 0} {
      incr faults
    }
  }
  return $faults
}

# Every pin of a net must touch one connected body of its wire. Shapes that
# touch on a layer are joined, and a via joins its two layers.
proc find_root {id} {
  upvar parent parent
  while {$parent($id) != $id} {
    set parent($id) $parent($parent($id))
    set id $parent($id)
  }
  return $id
}

proc net_pieces {net} {
  set pieces {}
  set pins 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend pieces [list [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] \
        [$rect yMax] $pins]
    }
    incr pins
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pieces [list [[$box getTechLayer] getRoutingLevel] {*}[box_list $box] $pins]
      }
    }
    incr pins
  }
  set shapes $pins
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [[$shape getVia] getTechVia]
          }
          lappend pieces [list [[$via getBottomLayer] getRoutingLevel] {*}$box $shapes]
          lappend pieces [list [[$via getTopLayer] getRoutingLevel] {*}$box $shapes]
        } else {
          lappend pieces [list [[$shape getTechLayer] getRoutingLevel] {*}$box $shapes]
        }
        incr shapes
      }
    }
  }
  return [list $pins $shapes $pieces]
}

# Number of separate bodies that the pins of a net fall into
proc pin_bodies {net} {
  lassign [net_pieces $net] pins shapes pieces
  for {set id 0} {$id < $shapes} {incr id} {
    set parent($id) $id
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $pieces]]
  set count [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $sorted $i] level x0 y0 x1 y1 id
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $sorted $j] other_level ox0 oy0 ox1 oy1 other_id
      if {$other_level != $level || $ox0 > $x1} {
        break
      }
      if {$oy0 <= $y1 && $y0 <= $oy1} {
        set parent([find_root $id]) [find_root $other_id]
      }
    }
  }
  set roots {}
  for {set id 0} {$id < $pins} {incr id} {
    dict set roots [find_root $id] 1
  }
  return [list $pins [dict size $roots]]
}

# ---------------------------------------------------------------------------
# Layout session
# ---------------------------------------------------------------------------
# The layout checks read no timing data, so one session serves every mode
# and runs beside the timing sessions.
if {$part eq "layout"} {
  read_platform_lefs
  read_def $base.def
  set block [ord::get_db_block]

  # Macros and partitions on legal positions
  set core [box_list [$block getCoreArea]]
  set row  [lindex [$block getRows] 0]
  lassign [$row getOrigin] row_x row_y
  set site_width  [[$row getSite] getWidth]
  set site_height [[$row getSite] getHeight]

  set manufacturing_grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set macros [find_macros]
  set faults {}
  set shapes 0
  foreach macro $macros {
    set name [$macro getName]
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    lassign $core core_x0 core_y0 core_x1 core_y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      lappend faults "$name outside the core"
    }
    # A macro stands on the sites' column grid. Its height is free, because
    # the rows under it are cut, and its pins are held to their tracks below.
    if {($x0 - $row_x) % $site_width != 0 || $y0 % $manufacturing_grid != 0} {
      lappend faults "$name off the site grid"
    }
    set pins 0
    set off 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr pins
      incr shapes [llength [$iterm getGeometries]]
      incr off [off_track $block $iterm]
    }
    if {$off > 0} {
      lappend faults "$name $off of $pins pin shapes off their tracks"
    }
    foreach other $macros {
      if {$other ne $macro && [string compare $name [$other getName]] < 0 && \
        [boxes_overlap [box_list [$macro getBBox]] [box_list [$other getBBox]]]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    if {![$macro isFixed]} {
      lappend faults "$name not fixed"
    }
  }
  verdict macro_legal [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
    "[llength $macros] macros, $shapes pin shapes, [llength $faults] faults [lrange $faults 0 2]"

  # Supply pins
  set supply_pins 0
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict supply_pins [expr {$supply_pins > 0 && [llength $open] == 0}] \
    "$supply_pins supply pins, [llength $open] unconnected [lrange $open 0 2]"

  # Routed signal nets
  set routed 0
  set unrouted {}
  set partial {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    incr routed
    lassign [pin_bodies $net] pins bodies
    if {$bodies > 1} {
      lappend partial "[$net getName] ($pins pins in $bodies parts)"
    }
  }
  verdict nets_routed [expr {$routed > 0 && [llength $unrouted] == 0}] \
    "$routed routed, [llength $unrouted] without wire [lrange $unrouted 0 2]"
  verdict nets_connected [expr {$routed > 0 && [llength $partial] == 0}] \
    "[llength $partial] partly routed [lrange $partial 0 2]"

  # Router DRC
  # The route stage checks the filled layout once more and writes drc.rpt
  # and its count into route_checks.rpt. Both must agree.
  set violations 0
  set unparsed {}
  foreach line [split [read_text $route_dir/drc.rpt] \n] {
    if {[regexp {^\s*violation type} $line]} {
      incr violations
    } elseif {[string trim $line] ne "" && \
      ![regexp {^\s*(srcs:|comment:|bbox\s*=|congestion information)} $line]} {
      lappend unparsed [string trim $line]
    }
  }
  set counted ""
  regexp -line {^router_violations\s+([0-9]+)\s*$} [read_text $route_dir/route_checks.rpt] -> counted
  verdict router_drc [expr {$violations == 0 && $counted eq $violations && [llength $unparsed] == 0}] \
    "$violations in drc.rpt, '$counted' in route_checks.rpt, [llength $unparsed] unparsed lines"

  finish
}

# ---------------------------------------------------------------------------
# Waived misses
# ---------------------------------------------------------------------------
# One row a line, a key and its reason. A line of any other form fails,
# so that a broken row never waives a miss by accident.
set listed {}
set broken {}
foreach line [split [read_text $pending_file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^(\S+)\s+\S} $line -> key]} {
    dict set listed $key 1
  } else {
    lappend broken $line
  }
}
verdict pending_rows [expr {[llength $broken] == 0}] \
  "[dict size $listed] rows, [llength $broken] unparsed [lrange $broken 0 2]"

# ---------------------------------------------------------------------------
# Layout, parasitics and constraints
# ---------------------------------------------------------------------------
read_platform_lefs
read_corners $target_corners
read_def $base.def
foreach corner $target_corners {
  read_spef -corner $corner $base.spef
}
set block [ord::get_db_block]

# The port budgets count from the mean clock arrival, so the constraints
# are read behind the built tree, as the routed stages read them.
set ::clock_tree_built 1
tee -quiet -variable sdc_log [list read_sdc $sdc_file]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------
# Reading the constraints must be silent. A query that finds no object
# leaves a warning, and any other message is taken as a fault too.
set unmatched {}
set other {}
foreach line [split $sdc_log \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {not found|no valid objects} $line]} {
    lappend unmatched [string trim $line]
  } else {
    lappend other [string trim $line]
  }
}
verdict constraints_matched [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] queries match nothing [lrange $unmatched 0 2]"
verdict constraints_read [expr {[llength $other] == 0}] \
  "[llength $other] other messages [lrange $other 0 2]"

# ---------------------------------------------------------------------------
# Unconstrained endpoints
# ---------------------------------------------------------------------------
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
set examples {}
set unparsed {}
foreach line [split $setup_log \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {$unconstrained > 0 && [regexp {^\S+$} $line]} {
    lappend examples $line
  } else {
    lappend unparsed $line
  }
}

# In shift mode the timer passes no clock edge through a clock gate whose
# test enable is held high, so registers behind gates are left untimed, and
# a scan flop's D input is switched off by its held scan enable. Sign-off
# times both. Such endpoints are counted apart, and every other one fails.
proc behind_clock_gate {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The register behind a net, through buffers and inverters
proc net_register {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# An endpoint is set aside when its own register or the register that
# launches into it is behind a clock gate, or when it is a scan flop's D.
proc gated_launch {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set register [net_register $net]
  return [expr {$register ne "NULL" && [behind_clock_gate $register]}]
}

set excused 0
if {$mode eq "shift"} {
  set plain_insts [dict create]
  foreach inst [$block getInsts] {
    dict set plain_insts [string map {\\ ""} [$inst getName]] $inst
  }
  set counted {}
  foreach name $examples {
    set excuse 0
    if {[regexp {^(.*)/([A-Za-z0-9_]+)$} $name -> inst_name pin] && [dict exists $plain_insts $inst_name]} {
      set inst [dict get $plain_insts $inst_name]
      set iterm [$inst findITerm $pin]
      set gated [expr {[behind_clock_gate $inst] || ($iterm ne "NULL" && [gated_launch [$iterm getNet]])}]
      set shift_data [expr {$pin eq "D" && [string match SDF* [[$inst getMaster] getName]]}]
      set excuse [expr {$gated || $shift_data}]
    } else {
      set bterm [$block findBTerm $name]
      set excuse [expr {$bterm ne "NULL" && [gated_launch [$bterm getNet]]}]
    }
    if {$excuse} {
      incr excused
    } else {
      lappend counted $name
    }
  }
  if {[llength $examples] != $unconstrained} {
    lappend unparsed "listed [llength $examples] of $unconstrained endpoints"
  }
  set examples $counted
  set unconstrained [llength $counted]
}
verdict unconstrained [expr {$unconstrained == 0 && [llength $unparsed] == 0}] \
  "$unconstrained endpoints [lrange $examples 0 2], $excused behind clock gates or shift data inputs, [llength $unparsed] unparsed [lrange $unparsed 0 1]"

# ---------------------------------------------------------------------------
# Setup and hold by corner
# ---------------------------------------------------------------------------
# A miss passes only where signoff/pending lists its key, for example
# setup_ss_func_channel.
foreach corner $target_corners {
  foreach {check path_delay} {setup max hold min} {
    tee -quiet -variable paths [list report_checks -path_delay $path_delay -scenes $corner \
      -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 1]
    set worst ""
    set failing 0
    foreach line [split $paths \n] {
      if {[regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          incr failing
        }
      }
    }
    set key ${check}_[string tolower $corner]_${mode}_$pending_tag
    set waived [dict exists $listed $key]
    set pass [expr {$worst ne "" && ($failing == 0 || $waived)}]
    verdict ${check}_$corner $pass [format "worst %s ps, %d endpoints failing%s" \
      [expr {$worst eq "" ? "unknown" : $worst}] $failing \
      [expr {$failing > 0 && $waived ? ", listed as $key" : ""}]]
  }
}

finish
