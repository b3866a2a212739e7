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
# Memory clock pins on register leaves
# ---------------------------------------------------------------------------
# A leaf of registers or clock gates qualifies when only buffers lie
# between it and the clk_core port, so that no memory lands behind a gate.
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

set leaves {}
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master] && ![string match ICG* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {![free_running $net $memory_clock_port]} {
    continue
  }
  set driver [net_driver $net]
  lappend leaves [list $net {*}[[$driver getInst] getLocation]]
}
puts "memory clock: [llength $leaves] free-running leaves"

# Each bank's two macros, and each header macro, get one buffer of their
# own on the nearest free-running leaf. The buffer stands beside the leaf's
# driver and drives the wire to the macros' pins, so the leaf itself keeps
# its length and load. With the buffer at the pins instead, each leaf net
# was drawn out by 50 to 80 um, and the routed memory clocks arrived from
# 274 to 527 ps against 339 to 417 ps at the registers (run top-15); the
# late ones cost the read path from the macros to its registers.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set memory_groups {}
foreach iterm $memory_pins {
  set name [plain_name [$iterm getInst]]
  if {[regexp $bank_pattern $name -> bank]} {
    dict lappend memory_groups bank$bank $iterm
  } else {
    dict lappend memory_groups [regsub -all {[^A-Za-z0-9]+} $name _] $iterm
  }
}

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
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "memory clock: no free-running register leaf for $group"
  }
  set pins {}
  foreach iterm $iterms {
    $iterm connect $best
    lappend pins [get_pins [[$iterm getInst] getName]/$memory_clock_pin]
  }
  set driver_location [[[net_driver $best] getInst] getLocation]
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins $pins \
    -location [lmap value $driver_location {dbu_to_um $value}] \
    -buffer_name memory_clock_$group -net_name memory_clock_$group
  [[lindex $iterms 0] getNet] setSigType CLOCK
  puts [format "memory clock: %s (%d pins) on %s, %.1f um from its driver" \
    $group [llength $iterms] [$best getName] [dbu_to_um $best_distance]]
}
detailed_placement

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------
read_tree_sdc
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
