# ============================================================================
# cts.tcl : top clock trees, memory clock pins and repair
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
read_corners $corners
read_db $::env(DESIGN_DIR)/place/$::env(DESIGN).odb
read_sdc $::env(SDC_FILE)
platform_settings
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Memory clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would put the window and header macros on a macro tree
# of their own, clocked well ahead of the registers. Their pins are taken
# off and hung on the register tree, through a buffer of their own, once
# the tree stands. The partitions stay on the tree, which balances them by
# the clock latency of their timing views.
set memory_pins {}
foreach inst [find_macros] {
  if {[[$inst getMaster] getName] ni [list $bank_master $header_master]} {
    continue
  }
  set iterm [$inst findITerm $memory_clock_pin]
  lappend memory_pins $iterm
  $iterm disconnect
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# The stack clocks enter straight into their partitions and get no tree at
# the top, since every buffer there adds stack insertion.
foreach port $stack_clock_ports {
  set_dont_touch [get_nets -of_objects [get_ports $port]]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew
report_cts -out_file $::env(STAGE_DIR)/cts.rpt

# ---------------------------------------------------------------------------
# Memory clock pins on the tree, balanced with the registers
# ---------------------------------------------------------------------------
# Each bank's two macros, and each header macro, get one buffer of their
# own at their clock pins, which lie on the macros' west edges. The buffer
# hangs on the net of the tree that brings the pins nearest the registers'
# mean arrival, found by timing. Run top-15 hung the pins on the nearest
# leaf, and run top-16 on a buffer beside the nearest leaf's driver: the
# tree's nets arrive anywhere from 160 to 400 ps, so the nearest one placed
# the memories from 258 to 519 ps against 355 to 444 ps at the registers.
estimate_parasitics -placement
read_tree_sdc

# A tree net qualifies when only buffers lie between it and the clk_core
# port, so that no memory lands behind a clock gate.
proc free_running {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Late arrival at a pin, in ps
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Registers of clk_core at the top: their mean arrival is the memories' aim
set arrivals {}
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  set clk [$inst findITerm CLK]
  set net [$clk getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$memory_clock_port ni $names} {
    continue
  }
  lappend arrivals [pin_arrival $clk]
}
set memory_clock_aim [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "memory clock: aim %.1f ps, the mean of %d registers" $memory_clock_aim [llength $arrivals]]

# Free-running nets of the tree with their driver's place and arrival
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![free_running $net $memory_clock_port]} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  lassign [[$driver getInst] getLocation] dx dy
  lappend tree_nets [list $net $dx $dy [pin_arrival $driver]]
}
puts "memory clock: [llength $tree_nets] free-running nets of the tree"

set memory_groups {}
foreach iterm $memory_pins {
  set name [plain_name [$iterm getInst]]
  if {[regexp $bank_pattern $name -> bank]} {
    dict lappend memory_groups bank$bank $iterm
  } else {
    dict lappend memory_groups [regsub -all {[^A-Za-z0-9]+} $name _] $iterm
  }
}

# A group's pins on a net through their own buffer, and back off it
proc hang_memories {group iterms net x y} {
  global memory_clock_buffer memory_clock_pin memory_buffer_offset
  set pins {}
  foreach iterm $iterms {
    $iterm connect $net
    lappend pins [get_pins [[$iterm getInst] getName]/$memory_clock_pin]
  }
  set location [list [expr {[dbu_to_um $x] - $memory_buffer_offset}] [dbu_to_um $y]]
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins $pins -location $location \
    -buffer_name memory_clock_$group -net_name memory_clock_$group
  set buffer_net [[lindex $iterms 0] getNet]
  $buffer_net setSigType CLOCK
  estimate_parasitics -placement
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc unhang_memories {iterms} {
  set block [ord::get_db_block]
  set buffer_net [[lindex $iterms 0] getNet]
  set buffer [[net_driver $buffer_net] getInst]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
}

# The buffer stands this far west of the pins, in the rows beside them.
# The delay from a tree net to the pins is taken first as a fixed part and
# a part that grows with the distance, from runs top-16 and top-17's first
# tries (about 120 ps at 60 um); each try then corrects the fixed part by
# what it measured. Up to five nets are tried a group, within the radius.
set memory_buffer_offset 2.0
set memory_delay_base    70.0
set memory_delay_per_um  0.8
set memory_tries         5
set memory_radius_um     150.0
set memory_tolerance     15.0

dict for {group iterms} $memory_groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set base $memory_delay_base
  set tried {}
  set best ""
  set best_error 0
  for {set try 1} {$try <= $memory_tries} {incr try} {
    set pick ""
    set pick_error 0
    foreach entry $tree_nets {
      lassign $entry net dx dy arrival
      if {[lsearch -exact $tried [$net getName]] >= 0} {
        continue
      }
      set distance [dbu_to_um [expr {abs($dx - $x) + abs($dy - $y)}]]
      if {$distance > $memory_radius_um} {
        continue
      }
      set error [expr {abs($arrival + $base + $memory_delay_per_um * $distance - $memory_clock_aim)}]
      if {$pick eq "" || $error < $pick_error} {
        set pick $entry
        set pick_error $error
      }
    }
    if {$pick eq ""} {
      break
    }
    lassign $pick net dx dy arrival
    lappend tried [$net getName]
    set distance [dbu_to_um [expr {abs($dx - $x) + abs($dy - $y)}]]
    set measured [hang_memories $group $iterms $net $x $y]
    set error [expr {abs($measured - $memory_clock_aim)}]
    puts [format "memory clock: %s try %d on %s (%.1f ps, %.1f um): %.1f ps" \
      $group $try [$net getName] $arrival $distance $measured]
    unhang_memories $iterms
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
    if {$error <= $memory_tolerance} {
      break
    }
    set base [expr {$measured - $arrival - $memory_delay_per_um * $distance}]
  }
  if {$best eq ""} {
    error "memory clock: no free-running net of the tree within $memory_radius_um um of $group"
  }
  set measured [hang_memories $group $iterms $best $x $y]
  puts [format "memory clock: %s (%d pins) on %s, %.1f ps against %.1f" \
    $group [llength $iterms] [$best getName] $measured $memory_clock_aim]
}
detailed_placement

# ---------------------------------------------------------------------------
# Tree latency before repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -corner $corner -digits 1 >> $::env(STAGE_DIR)/clock_latency_tree.rpt
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
hold_scan_enable_tree $scan_enable_port 1

# ---------------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------------
repair_design
repair_timing -setup
hold_constraints
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
foreach corner $corners {
  report_clock_latency -corner $corner -digits 1 >> $::env(STAGE_DIR)/clock_latency.rpt
  report_clock_skew -corner $corner -digits 1 >> $::env(STAGE_DIR)/clock_skew.rpt
}
save_stage
