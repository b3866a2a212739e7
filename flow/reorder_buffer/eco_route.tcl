# ============================================================================
# eco_route.tcl : routing and repair of the functional ECO
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
load_tree_stage eco_place $corners

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjust

set block [ord::get_db_block]

# Masters by instance, to count what repair resizes and adds
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc router_violations {report} {
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

set rounds [open $::env(STAGE_DIR)/rounds.rpt w]
puts $rounds [format "%-8s %8s %8s %8s %8s %8s %10s %10s %10s" \
  round added removed resized moved rerouted setup_ps hold_ps violations]

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------
# Every net that gained or lost a pin loses its wires and is routed again.
# All other wires stay.
set handle [open $::env(DESIGN_DIR)/eco_place/touched_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle

set rerouted {}
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1

# Nets that the router leaves in violation are routed once more
set more [reroute_violations $::env(STAGE_DIR)/route_drc.rpt 4]

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
# A round's figures count against the database it started from
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

proc round_line {out name before rerouted} {
  set added 0
  set resized 0
  set moved 0
  set after [cell_places]
  dict for {inst entry} $after {
    if {![dict exists $before $inst]} {
      incr added
      continue
    }
    lassign [dict get $before $inst] master location
    if {$master ne [lindex $entry 0]} {
      incr resized
    }
    if {$location ne [lindex $entry 1]} {
      incr moved
    }
  }
  set removed 0
  dict for {inst entry} $before {
    if {![dict exists $after $inst]} {
      incr removed
    }
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(STAGE_DIR)/round.spef
  read_spef $::env(STAGE_DIR)/round.spef
  set violations [router_violations $::env(STAGE_DIR)/${name}_drc.rpt]
  puts $out [format "%-8s %8d %8d %8d %8d %8s %10.1f %10.1f %10d" $name $added $removed $resized \
    $moved $rerouted [worst_slack -max] [worst_slack -min] $violations]
  flush $out
}

# The placement stage's edits, from its report
set handle [open $::env(DESIGN_DIR)/eco_place/eco_place.rpt]
set place_text [read $handle]
close $handle
foreach figure {cells_added cells_removed cells_moved} {
  regexp -line "^$figure\\s+(\\d+)" $place_text -> place_$figure
}
puts $rounds [format "%-8s %8d %8d %8d %8d %8s %10s %10s %10s" place $place_cells_added \
  $place_cells_removed 0 $place_cells_moved - - - -]

set start [cell_places]
round_line $rounds route $start [llength [lsort -unique [concat $rerouted $more]]]

# Repair of setup and hold on the extracted routes, as in the routing stage
if {[llength [info procs hold_constraints]]} {
  hold_constraints
}
# Cells of the start stay where they are; repair may only size them
set start_cells [dict create]
set handle [open $::env(DESIGN_DIR)/eco_place/start_cells.txt]
foreach name [split [read $handle] \n] {
  dict set start_cells $name 1
}
close $handle
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [cell_places]
set route_repair_all_gains 1
run_hook route_repair
round_line $rounds repair $before -

# A second round under a 1% late derate on cell delays, for a few ps in
# hand against sign-off's own extraction
set before [cell_places]
set_timing_derate -late -cell_delay 1.01
run_hook route_repair
unset_timing_derate
round_line $rounds margin $before -
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Fill and checks
# ---------------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
close $rounds

set violations [router_violations $::env(STAGE_DIR)/drc.rpt]
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
set out [open $::env(STAGE_DIR)/route_checks.rpt w]
puts $out [format "%-20s %s" rerouted_nets [llength [lsort -unique [concat $rerouted $more]]]]
puts $out [format "%-20s %s" router_violations $violations]
puts $out [format "%-20s %s" antenna_violations $antennas]
close $out

save_stage

# Parasitics for the final stage, extracted after the database is saved
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$::env(DESIGN).spef
