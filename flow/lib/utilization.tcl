# ============================================================================
# utilization.tcl : utilization as the specification defines it
# ============================================================================

# Standard cells, macros and partitions over the core less the keep-out.
# Fill and decap cells don't count. The keep-out is every hard placement
# blockage, clipped to the core.
proc physical_only {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

proc box_area_um2 {box dbu} {
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

proc keepout_area_um2 {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set x0 [expr {max([$box xMin], [$core xMin])}]
    set y0 [expr {max([$box yMin], [$core yMin])}]
    set x1 [expr {min([$box xMax], [$core xMax])}]
    set y1 [expr {min([$box yMax], [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
      set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
    }
  }
  return $area
}

# Returns a dict: cell, macro, keepout and core areas in um2, and the share
proc measure_utilization {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core    [box_area_um2 [$block getCoreArea] $dbu]
  set keepout [keepout_area_um2 $block]
  set share   [expr {100.0 * ($cells + $macros) / ($core - $keepout)}]
  return [dict create cells_um2 $cells macros_um2 $macros core_um2 $core \
    keepout_um2 $keepout utilization_pct $share]
}

proc report_utilization {file} {
  set figures [measure_utilization]
  set out [open $file w]
  dict for {name value} $figures {
    puts $out [format "%-16s %10.2f" $name $value]
  }
  close $out
  return $figures
}
