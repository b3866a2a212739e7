# ============================================================================
# floorplan.tcl : top outline, partitions, banks, keep-out and pins
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(LEVEL_DIR)/setup.tcl

read_platform_lefs
read_corner SS
read_verilog $::env(DESIGN_DIR)/synth/$::env(DESIGN).v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc insts_of_master {master_name} {
  set insts {}
  foreach inst [find_macros] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return $insts
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]]
}

# Names from the netlist carry escaped brackets
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Outline from the synthesized area
# ---------------------------------------------------------------------------
# Partitions count as macros. The keep-out is added on top, because the
# utilization is measured over the core less the keep-out.
set figures [measure_netlist_area]
set keepout_area [expr {$keepout_size * $keepout_size}]
set needed [expr {([dict get $figures cells_um2] + [dict get $figures macros_um2]) \
  / $core_utilization + $keepout_area}]

lassign [master_size $partition_master] partition_width partition_height
lassign [master_size $bank_master]      bank_width bank_height
lassign [master_size $header_master]    header_width header_height

# The area at the aspect sets the outline, unless the bank row or the stack
# of partition row, band and banks needs more. The keep-out column is fixed
# at its share of the die width, so the five banks east of it bind first.
set bank_count   [llength [insts_of_master $bank_master]]
set banks_east   [expr {$bank_count / 2 - $banks_west}]
set bank_slot    [expr {$bank_width + $bank_channel_min}]
set column_half  [expr {$keepout_size / 2 + $header_gap + $header_width + $header_channel}]
set die_min_west [expr {($core_margin + $banks_west * $bank_slot + $column_half) \
  / $keepout_x_share}]
set die_min_east [expr {($core_margin + $banks_east * $bank_slot + $column_half) \
  / (1 - $keepout_x_share)}]
set width_min    [expr {max($die_min_west, $die_min_east) - 2 * $core_margin}]
set height_min   [expr {$port_band + $partition_height + $band_height_min + 2 * $bank_height \
  + $bank_gap + $macro_y_grid}]

set core_width  [expr {max(sqrt($needed * $core_aspect), $width_min)}]
set core_width  [snap_up $core_width $partition_grid]
set core_height [snap_up [expr {max($needed / $core_width, $height_min)}] $macro_y_grid]

# Rounding up to the grid can carry the die past the specification's area,
# as release 1.5's netlist did by 42 um2. The core then narrows by grid
# steps while the bank row still fits.
while {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin) > $die_area_max
       && $core_width - $partition_grid >= $width_min} {
  set core_width  [expr {$core_width - $partition_grid}]
  set core_height [snap_up [expr {max($needed / $core_width, $height_min)}] $macro_y_grid]
}
set band_height [expr {$core_height - $port_band - $partition_height - 2 * $bank_height \
  - $bank_gap}]
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros and partitions %.1f um2, needed %.1f um2" \
  [dict get $figures cells_um2] [dict get $figures macros_um2] $needed]
puts [format "outline: least core width %.3f um for the bank row, least height %.3f um" \
  $width_min $height_min]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, band %.2f um" \
  $core_width $core_height $die_width $die_height $band_height]

set row_width [expr {4 * $partition_width + 3 * $partition_channel}]
if {$row_width > $core_width} {
  error [format "partition row of %.3f um exceeds the core" $row_width]
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
platform_settings

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# ---------------------------------------------------------------------------
# Partitions in a row along the south edge
# ---------------------------------------------------------------------------
# Rows under the partitions hold the buffers of the stack ports, right
# between each pin and the partition pin above it.
set partitions {}
foreach inst [insts_of_master $partition_master] {
  regexp $partition_pattern [plain_name $inst] -> index
  lappend partitions [list $index $inst]
}
set partitions [lsort -integer -index 0 $partitions]
set row_x0 [snap_near [expr {$core_x0 + ($core_width - $row_width) / 2}] $partition_grid]
set partition_pitch [snap_up [expr {$partition_width + $partition_channel}] $partition_grid]
if {$partition_pitch - $partition_width > 12.0} {
  error "partition channels of [expr {$partition_pitch - $partition_width}] um exceed 12 um"
}
foreach item $partitions {
  lassign $item index inst
  place_fixed $inst [expr {$row_x0 + $index * $partition_pitch}] [expr {$core_y0 + $port_band}] R0
}

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------
# A hard placement blockage and routing obstructions on M1 to M5. Rows
# through it are cut below, so that no tap or endcap lands inside. Its
# edges lie half a row off the row grid, because an obstruction on a row
# boundary cuts the supply rails of the rows just outside it.
set block [ord::get_db_block]
set keepout_x0 [snap_near [expr {$keepout_x_share * $die_width - $keepout_size / 2}] $macro_x_grid]
set keepout_y0 [expr {[snap_near [expr {$keepout_y_share * $die_height - $keepout_size / 2}] \
  $row_height] + $row_height / 2}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
set keepout_dbu [lmap value [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] \
  {um_to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout_dbu
set tech [ord::get_db_tech]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}
puts [format "keep-out: %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# ---------------------------------------------------------------------------
# Header macros beside the keep-out
# ---------------------------------------------------------------------------
# Header macro 0 stands west of the keep-out with its pins west, macro 1
# east of it with its pins east. Both face the release logic around them.
set header_y [snap_near [expr {($keepout_y0 + $keepout_y1 - $header_height) / 2}] $macro_y_grid]
foreach inst [insts_of_master $header_master] {
  regexp $header_pattern [plain_name $inst] -> index
  if {$index == 0} {
    set x [snap_down [expr {$keepout_x0 - $header_gap - $header_width}] $macro_x_grid]
    place_fixed $inst $x $header_y R0
  } else {
    set x [snap_up [expr {$keepout_x1 + $header_gap}] $macro_x_grid]
    place_fixed $inst $x $header_y MY
  }
}

# ---------------------------------------------------------------------------
# Window banks north of the crossbar band
# ---------------------------------------------------------------------------
# The keep-out column takes one bank slot. West of it the banks stand at
# the west end of their slots, east of it at the east end, so that each
# logic channel lies between its bank and the keep-out.
set west_x1 [expr {$keepout_x0 - $header_gap - $header_width - $header_channel}]
set east_x0 [expr {$keepout_x1 + $header_gap + $header_width + $header_channel}]
set west_slot [expr {($west_x1 - $core_x0) / $banks_west}]
set east_slot [expr {($core_x1 - $east_x0) / $banks_east}]
if {min($west_slot, $east_slot) < $bank_slot - 0.5} {
  error [format "bank slots of %.2f and %.2f um leave no logic channel" $west_slot $east_slot]
}

# The two macros of a bank stand one bank gap apart. Abutting, the upper
# macro's lowest pins and the lower macro's highest pins faced each other
# across the edge, and the router left spacing faults and shorts on M4
# there (run top-12). The macro height and the gap are whole numbers of M4
# pitches, so the lower macro's pins stay on tracks too.
set upper_y [snap_down [expr {$core_y1 - $bank_height}] $macro_y_grid]
set lower_y [expr {$upper_y - $bank_height - $bank_gap}]
puts [format "banks: west slots %.2f um, east slots %.2f um, rows at %.2f and %.2f" \
  $west_slot $east_slot $lower_y $upper_y]

foreach inst [insts_of_master $bank_master] {
  regexp $bank_pattern [plain_name $inst] -> bank depth half
  set y [expr {$half == 0 ? $lower_y : $upper_y}]
  if {$bank < $banks_west} {
    set x [snap_near [expr {$core_x0 + $bank * $west_slot}] $macro_x_grid]
    place_fixed $inst $x $y MY
  } else {
    set slot_x1 [expr {$east_x0 + ($bank - $banks_west + 1) * $east_slot}]
    set x [snap_down [expr {$slot_x1 - $bank_width}] $macro_x_grid]
    place_fixed $inst $x $y R0
  }
}

foreach inst [find_macros] {
  lassign [$inst getLocation] x y
  puts [format "macro %-55s %-16s %9.3f %9.3f %s" [$inst getName] \
    [[$inst getMaster] getName] [dbu_to_um $x] [dbu_to_um $y] [$inst getOrient]]
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
# tapcell cuts rows only at macros, so rows through the keep-out are split
# here first. Slivers between the keep-out and the header macros' halos
# would get a rail with no strap, so short row pieces are dropped.
proc cut_rows_at_box {box} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} {
      continue
    }
    set site    [$row getSite]
    set step    [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set row_x0  [$bbox xMin]
    set row_x1  [$bbox xMax]
    set row_y   [$bbox yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x0) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL \
        $left_sites $step
    }
    set right_x0 [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $step)) * $step}]
    set right_sites [expr {($row_x1 - $right_x0) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x0 $row_y $orient HORIZONTAL \
        $right_sites $step
    }
  }
}
cut_rows_at_box $keepout_dbu

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ---------------------------------------------------------------------------
# Stack ports under their partitions
# ---------------------------------------------------------------------------
# Each port goes straight below the partition pin that it feeds, so the
# wire is a short M5 stub through the port buffer rows.
set south_count 0
foreach item $partitions {
  lassign $item index inst
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $partition_south {
      if {[string match $pattern $pin]} {
        set matched 1
      }
    }
    set net [$iterm getNet]
    if {!$matched || $net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set bbox [$iterm getBBox]
    set x [dbu_to_um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical \
        -location [list $x 0] -force_to_die_boundary
      incr south_count
    }
  }
}
puts "pins: $south_count stack ports under their partitions"

# ---------------------------------------------------------------------------
# Partition scan ports
# ---------------------------------------------------------------------------
# A partition's chain inputs stand at its west end and its chain outputs
# at its east end, on its north edge. Their ports sit on the south edge in
# the gap on the same side: inputs in the gap west of the partition,
# outputs in the gap east of it. With both in the west gap, the wire from
# partition 0's chain output ran round the partition and missed its
# functional output budget by 19.7 ps (run top-12). Gap N lies west of
# partition N, and the last gap east of the last partition.
set gap_bounds [list $core_x0]
foreach item $partitions {
  set box [[lindex $item 1] getBBox]
  lappend gap_bounds [dbu_to_um [$box xMin]] [dbu_to_um [$box xMax]]
}
lappend gap_bounds $core_x1
set gap_ports [lrepeat [expr {[llength $partitions] + 1}] {}]

foreach item $partitions {
  lassign $item index inst
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {![string match $partition_scan $pin] || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend outputs [$bterm getName]
      } else {
        lappend inputs [$bterm getName]
      }
    }
  }
  lset gap_ports $index [concat [lindex $gap_ports $index] [lsort -dictionary $inputs]]
  set east [expr {$index + 1}]
  lset gap_ports $east [concat [lsort -dictionary $outputs] [lindex $gap_ports $east]]
}

for {set gap 0} {$gap < [llength $gap_ports]} {incr gap} {
  set ports  [lindex $gap_ports $gap]
  set gap_x0 [lindex $gap_bounds [expr {2 * $gap}]]
  set gap_x1 [lindex $gap_bounds [expr {2 * $gap + 1}]]
  set step [expr {($gap_x1 - $gap_x0) / ([llength $ports] + 1)}]
  set x $gap_x0
  foreach port $ports {
    set x [expr {$x + $step}]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0] \
      -force_to_die_boundary
  }
  puts [format "pins: %d scan ports in gap %d, %.2f to %.2f um: %s" [llength $ports] $gap \
    $gap_x0 $gap_x1 $ports]
}

# ---------------------------------------------------------------------------
# Other pins
# ---------------------------------------------------------------------------
# clk_core enters at the middle of the north edge. The egress port takes
# the north edge above the keep-out column, where the release logic is.
place_pin -pin_name $north_clock -layer $pin_layer_vertical \
  -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

set egress [port_names [get_ports $egress_pins]]
set north  [port_names [get_ports $north_pins]]
set north  [lsearch -all -inline -not -exact $north $north_clock]

# The top's own scan chains enter and leave on the west edge. Their port
# names hold brackets, so they are named outright, not matched.
set west [port_names [get_ports $west_pins]]
foreach {index clock} $scan_chains {
  lappend west "scan_in\[$index\]" "scan_out\[$index\]"
}
set_io_pin_constraint -pin_names $egress -region top:[format "%.3f-%.3f" $west_x1 $east_x0]
set_io_pin_constraint -pin_names $north \
  -region top:[format "%.3f-%.3f" [expr {$die_width / 2 - 20}] [expr {$die_width / 2 + 20}]]
set_io_pin_constraint -pin_names $west -region left:[format "%.3f-%.3f" $core_y0 $core_y1]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude right:* -exclude bottom:*

report_utilization $::env(STAGE_DIR)/utilization.rpt
save_stage
