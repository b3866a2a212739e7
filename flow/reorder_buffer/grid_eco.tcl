# ============================================================================
# grid_eco.tcl : supply straps over the partitions, on the routed top
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
load_tree_stage timing_eco $corners
repair_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjust

# The straps are added after routing so that the placement and routes of
# the timing ECO stage stay as they are: a change of the M7 straps over
# the partitions at the grid stage moves the routability-driven placement
# (run top-26 then missed setup by 205 ps after routing). Only signal nets
# that cross a new M7 strap are routed again.

# ---------------------------------------------------------------------------
# Existing straps
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}

# x ranges of a rail's M7 straps that pass over a box, in um
proc m7_straps {rail x0 y0 x1 y1} {
  set ranges {}
  foreach wire [[[ord::get_db_block] findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set left  [dbu_to_um [$box xMin]]
      set right [dbu_to_um [$box xMax]]
      if {$right > $x0 && $left < $x1 && [dbu_to_um [$box yMin]] <= $y0 && [dbu_to_um [$box yMax]] >= $y1} {
        lappend ranges [list $left $right]
      }
    }
  }
  return $ranges
}

# Distance from x to the nearest of some ranges
proc nearest {x ranges} {
  set best 1e9
  foreach range $ranges {
    lassign $range left right
    set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0.0)}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}

# ---------------------------------------------------------------------------
# Grid of each partition
# ---------------------------------------------------------------------------
# Sign-off's drop analysis takes a block's current in at the middle of each
# of its supply pins, so an M7 pair is put astride each partition's vertical
# center line, clear of the existing straps. M8 pairs of 1.1 um fill the
# gaps between the core's M8 pairs over the partition, from its south edge
# on, since M8 alone carries the current sideways from the M9 columns.
set m7_width       $strap_width_m7
set m7_spacing     0.512
set m8_width       1.0
set m8_spacing     1.0

# ---------------------------------------------------------------------------
# M8 over the partitions
# ---------------------------------------------------------------------------
# M8 alone carries the current sideways from the M9 columns to the M7
# straps over a partition, and the core's pairs every 10 um start only at
# the first bump row. Over each partition and its halo the core's pattern
# is continued to the south edge, every strap is widened to the layer's
# 2 um limit away from its partner, and a 1.6 um strap of alternating rail
# stands in the middle of each gap. pdngen places no M8 strap beside the
# existing ones, so these are drawn here, with the core's own vias where
# they cross an M7 strap or an M9 column of their rail.
set m8_wide    2.0
set m8_gap_off 6.6

# Via of the core grid between two layers, by the size of its box in dbu
proc grid_via {rail bottom width height} {
  foreach wire [[[ord::get_db_block] findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        set via [$box getBlockVia]
        if {[[$via getBottomLayer] getName] eq $bottom && [$box getDX] == $width && [$box getDY] == $height} {
          return $via
        }
      }
    }
  }
  error "grid_eco: no $bottom via of $width x $height on $rail"
}

# Straps of a rail on one layer that cross a y range, as x ranges in dbu
proc vertical_straps {rail layer ya yb} {
  set ranges {}
  foreach wire [[[ord::get_db_block] findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box yMin] <= $ya && [$box yMax] >= $yb} {
        lappend ranges [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $ranges
}

# M8 straps that cross an x range, as {ymin ymax rail} in dbu
proc m8_straps {xa xb} {
  set straps {}
  foreach rail {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $rail] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box xMin] <= $xa && [$box xMax] >= $xb} {
          lappend straps [list [$box yMin] [$box yMax] $rail]
        }
      }
    }
  }
  return $straps
}

set strap_dbu [um_to_dbu $strap_width_top]
set wide_dbu  [um_to_dbu $m8_wide]
set m8_pitch  [um_to_dbu $strap_pitch_m8]
set halo_dbu  [um_to_dbu $macro_halo]
set via_m7 [dict create]
set via_m9 [dict create]
foreach rail {VDD VSS} {
  dict set via_m7 $rail [grid_via $rail M7 [um_to_dbu $strap_width_m7] $strap_dbu]
  dict set via_m9 $rail [grid_via $rail M8 $strap_dbu $strap_dbu]
}
set m8_layer [[ord::get_db_tech] findLayer M8]
set drawn 0

# A strap from xa to xb centered at y, its vias centered at via_y
proc draw_strap {rail xa xb ya yb via_y} {
  global m8_layer via_m7 via_m9 drawn
  set wire [odb::dbSWire_create [[ord::get_db_block] findNet $rail] ROUTED]
  odb::dbSBox_create $wire $m8_layer $xa $ya $xb $yb STRIPE
  foreach {layer vias} [list M7 $via_m7 M9 $via_m9] {
    foreach range [vertical_straps $rail $layer $ya $yb] {
      lassign $range left right
      set x [expr {($left + $right) / 2}]
      if {$left >= $xa && $right <= $xb} {
        odb::dbSBox_create $wire [dict get $vias $rail] $x $via_y STRIPE
      }
    }
  }
  incr drawn
}

foreach inst [lsort -command compare_inst_names $partitions] {
  set box [$inst getBBox]
  set xa  [expr {[$box xMin] - $halo_dbu}]
  set xb  [expr {[$box xMax] + $halo_dbu}]
  set ya  [expr {[$box yMin] - $halo_dbu}]
  set yb  [expr {[$box yMax] + $halo_dbu}]

  # Phase of the core's pairs from the lowest ground strap over the partition
  set existing [m8_straps $xa $xb]
  set ground_center ""
  foreach strap [lsort -integer -index 0 $existing] {
    lassign $strap low high rail
    if {$rail eq "VSS" && $high - $low == $strap_dbu} {
      set ground_center [expr {($low + $high) / 2}]
      break
    }
  }
  if {$ground_center eq ""} {
    error "grid_eco: no core M8 pair over [$inst getName]"
  }
  set power_offset [expr {2 * $strap_dbu}]
  while {$ground_center >= $ya} {
    set ground_center [expr {$ground_center - $m8_pitch}]
  }

  # Pairs, widened, then the strap in each gap
  set gap_rail VDD
  for {set center $ground_center} {$center + $power_offset + $wide_dbu / 2 <= $yb} {incr center $m8_pitch} {
    foreach {rail strap_center grow} [list VSS $center -1 VDD [expr {$center + $power_offset}] 1] {
      set low  [expr {$strap_center - $strap_dbu / 2}]
      set high [expr {$strap_center + $strap_dbu / 2}]
      set present 0
      foreach strap $existing {
        if {[lindex $strap 0] == $low && [lindex $strap 2] eq $rail} {
          set present 1
        }
      }
      if {$grow < 0} {
        set low [expr {$high - $wide_dbu}]
      } else {
        set high [expr {$low + $wide_dbu}]
      }
      if {$low < $ya} {
        continue
      }
      if {$present} {
        set wire [odb::dbSWire_create [[ord::get_db_block] findNet $rail] ROUTED]
        odb::dbSBox_create $wire $m8_layer $xa $low $xb $high STRIPE
      } else {
        draw_strap $rail $xa $xb $low $high $strap_center
      }
    }
    set gap_center [expr {$center + [um_to_dbu $m8_gap_off]}]
    if {$gap_center - $strap_dbu / 2 >= $ya && $gap_center + $strap_dbu / 2 <= $yb} {
      draw_strap $gap_rail $xa $xb [expr {$gap_center - $strap_dbu / 2}] \
        [expr {$gap_center + $strap_dbu / 2}] $gap_center
      set gap_rail [expr {$gap_rail eq "VDD" ? "VSS" : "VDD"}]
    }
  }
}
puts "grid_eco: $drawn M8 straps drawn over the partitions"

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing

set out [open $::env(STAGE_DIR)/grid_eco.rpt w]
puts $out [format "%-12s %10s %10s %10s %s" partition center_um vdd_um vss_um m7_pair]
foreach inst [lsort -command compare_inst_names $partitions] {
  set name [$inst getName]
  set box  [$inst getBBox]
  set x0   [dbu_to_um [$box xMin]]
  set y0   [dbu_to_um [$box yMin]]
  set x1   [dbu_to_um [$box xMax]]
  set y1   [dbu_to_um [$box yMax]]
  set center [expr {($x0 + $x1) / 2}]
  set power  [m7_straps VDD $x0 $y0 $x1 $y1]
  set ground [m7_straps VSS $x0 $y0 $x1 $y1]
  set vdd_distance [nearest $center $power]
  set vss_distance [nearest $center $ground]

  define_pdn_grid -name grid_$name -voltage_domains CORE -macro -instances [list $name] \
    -halo [lrepeat 4 $macro_halo]

  # M7 pair, ground first, moved in steps of a site until it is clear. The
  # partitions sit on their own grid, so the clear slot nearest the center
  # can be up to about a strap pitch away. Every partition gets one, even
  # where core straps pass near its center, since the grid of an instance
  # must hold a shape of its own for its connections to be made (u_channel3
  # of release 1.3's outline stopped the grid stage without one).
  set pair "none"
  set straps [concat $power $ground]
  set steps {0}
  for {set step 1} {$step <= 40} {incr step} {
    lappend steps $step [expr {-$step}]
  }
  foreach step $steps {
    set ground_center [expr {$center - ($m7_width + $m7_spacing) / 2 + $step * $site_width}]
    set left  [expr {$ground_center - $m7_width / 2}]
    set right [expr {$left + 2 * $m7_width + $m7_spacing}]
    if {[nearest $left $straps] >= $m7_spacing && [nearest $right $straps] >= $m7_spacing
        && [nearest [expr {($left + $right) / 2}] $straps] > 0} {
      add_pdn_stripe -grid grid_$name -layer M7 -width $m7_width -spacing $m7_spacing \
        -pitch [expr {$x1 - $x0}] -offset [expr {$ground_center - $x0}] -number_of_straps 1
      set pair [format "%.3f" $ground_center]
      break
    }
  }
  if {$pair eq "none"} {
    error "grid_eco: no room for an M7 pair at the center of $name"
  }
  puts $out [format "%-12s %10.3f %10.3f %10.3f %s" $name $center $vdd_distance $vss_distance $pair]

  add_pdn_connect -grid grid_$name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid grid_$name -layers {M7 M8} -cut_pitch {0.078 0.078}
}
close $out
pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Nets that cross the new straps
# ---------------------------------------------------------------------------
detailed_route -check_only -output_drc $::env(STAGE_DIR)/grid_drc.rpt
set rerouted [reroute_violations $::env(STAGE_DIR)/grid_drc.rpt 4]

detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc.rpt
set violations 0
if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
  set handle [open $::env(STAGE_DIR)/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
set out [open $::env(STAGE_DIR)/route_checks.rpt w]
puts $out [format "%-20s %s" rerouted_nets [llength $rerouted]]
puts $out [format "%-20s %s" router_violations $violations]
puts $out [format "%-20s %s" antenna_violations $antennas]
close $out

# ---------------------------------------------------------------------------
# Setup misses: their cells to SLVT
# ---------------------------------------------------------------------------
# The last misses after routed repair run through the bank match of a first
# transfer to the landing slots' clock gates and the retire check's select.
# Each cell on a failing path at SS takes its SLVT twin of the same size,
# which changes no route. Run top-55's final database went from -13.4 to
# +0.3 ps in three rounds of this, with 69 cells swapped and hold unchanged.
# Paths under a margin are taken too (setup.tcl gives the reason).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$::env(DESIGN).spef
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_DIR)/$::env(DESIGN).spef
}
set swapped 0
for {set round 0} {$round < 3} {incr round} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $slvt_eco_margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst ne ""} {
        lappend names [get_full_name $inst]
      }
    }
  }
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]
        || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$twin getWidth] == [[$inst getMaster] getWidth]} {
      $inst swapMaster $twin
      incr swapped
    }
  }
}
puts "grid_eco: $swapped cells to SLVT on setup misses"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage
