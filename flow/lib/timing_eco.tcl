# ============================================================================
# timing_eco.tcl : setup misses mended on the routed database
# ============================================================================
# Hold repair before routing padded some inputs with chains of buffers that
# the routed clock trees no longer need: the chains then sit on paths that
# miss setup at the slow corner while their hold slack is large. This stage
# takes such buffers out where the endpoint's hold slack, at both corners,
# covers their delay with the hold margin to spare, routes the joined nets
# again, and runs the routed repair once more, with the scan enable tree
# open to it.

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
set source_stage route_eco
load_tree_stage $source_stage $corners
read_spef $::env(DESIGN_DIR)/$source_stage/$::env(DESIGN).spef

# A level may time some ports tighter for repair than its constraints do
if {[llength [info procs repair_constraints]]} {
  repair_constraints
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjust

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Hold buffer chains on setup misses
# ---------------------------------------------------------------------------
# Setup target of the selection, in ps: endpoints under it are looked at
if {![info exists eco_setup_target]} {
  set eco_setup_target 10.0
}
# Hold slack, in ps, that an endpoint keeps over the hold margin once its
# chain is shortened. The chain's delay is taken at the slow corner at both
# corners, which overstates what the fast corner loses.
if {![info exists eco_hold_reserve]} {
  set eco_hold_reserve 15.0
}

# The buffers of hold repair that drive the endpoint pin one after another,
# each with a single load, nearest the endpoint first
proc hold_chain {pin_name} {
  set block [ord::get_db_block]
  set chain {}
  set pin [get_pins $pin_name]
  while {1} {
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^hold\d+$} [$inst getName]] || [$inst isDoNotTouch]} {
      break
    }
    lappend chain [$inst getName]
    set pin [get_pins [$inst getName]/A]
  }
  return $chain
}

# Slow-corner delay of a buffer from input to output, in ps
proc buffer_delay {name} {
  set delay 0.0
  foreach edge {rise fall} {
    set in  [get_property [get_pins $name/A] arrival_max_$edge]
    set out [get_property [get_pins $name/Y] arrival_max_$edge]
    if {$in ne "" && $out ne ""} {
      set delay [expr {max($delay, $out - $in)}]
    }
  }
  return $delay
}

# Worst hold slack of a pin over the loaded corners, in ps
proc hold_slack {pin_name} {
  set worst ""
  foreach corner $::corners {
    set paths [find_timing_paths -path_delay min -corner $corner -to [get_pins $pin_name]]
    foreach path $paths {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set removals {}
set planned 0
set ends [find_timing_paths -path_delay max -corner SS -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $eco_setup_target]
foreach path $ends {
  # A port has no buffer of hold repair in front of it
  if {[[$path endpoint] is_top_level_port]} {
    continue
  }
  set end [get_full_name [$path endpoint]]
  set slack [expr {[$path slack] * 1e12}]
  set chain [hold_chain $end]
  if {[llength $chain] == 0} {
    continue
  }
  set hold [hold_slack $end]
  if {$hold eq ""} {
    continue
  }
  set budget [expr {$hold - $hold_margin - $eco_hold_reserve}]
  set need [expr {$eco_setup_target - $slack}]
  set taken 0.0
  set chosen {}
  foreach name $chain {
    if {$taken >= $need} {
      break
    }
    set delay [buffer_delay $name]
    if {$taken + $delay > $budget} {
      break
    }
    set taken [expr {$taken + $delay}]
    lappend chosen $name
  }
  if {[llength $chosen] > 0} {
    lappend removals {*}$chosen
    incr planned
    puts [format "timing_eco: %-70s setup %7.1f hold %7.1f, %d of %d hold buffers out (%.1f ps)" \
      $end $slack $hold [llength $chosen] [llength $chain] $taken]
  }
}
set removals [lsort -unique $removals]
puts "timing_eco: [llength $ends] endpoints under $eco_setup_target ps, $planned shortened, [llength $removals] buffers out"

# ---------------------------------------------------------------------------
# Edits and routing
# ---------------------------------------------------------------------------
# Each removed buffer joins its input and output nets; whichever survives
# loses its wires and is routed again. Fillers come out and go back after.
set touched {}
if {[llength $removals] > 0} {
  foreach name $removals {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  remove_fillers
  global_route -start_incremental
  # remove_buffers takes every buffer when given none, so the list is never empty here
  remove_buffers {*}$removals
  set left 0
  foreach name $removals {
    if {[$block findInst $name] ne "NULL"} {
      incr left
    }
  }
  if {$left > 0} {
    error "timing_eco: $left of [llength $removals] buffers are still in the database"
  }
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "timing_eco: $rerouted joined nets routed again"
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
}

# The routed repair once more, on the new wires; here it takes a round for
# any gain. The scan enable tree is released and its case analysis lifted,
# as on global routes, so that the repair sees the whole slew of its nets:
# after detailed routing of run top-24 sign-off found 10 enable pins over
# the limit at SS (0.399 ns) that the global-route stage had left within it.
set setup_worst [worst_slack -max]
puts [format "timing_eco: setup %.1f ps before the routed repair" $setup_worst]
if {[llength $removals] == 0} {
  remove_fillers
}
if {[llength [info procs hold_constraints]]} {
  hold_constraints
}
hold_scan_enable_tree $scan_enable_port 0
unset_case_analysis [get_ports $scan_enable_port]
set route_repair_all_gains 1
if {[info exists eco_setup_margin]} {
  set route_repair_setup_margin $eco_setup_margin
}
run_hook route_repair
set_case_analysis 0 [get_ports $scan_enable_port]
hold_scan_enable_tree $scan_enable_port 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc.rpt
set violations 0
if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
  set handle [open $::env(STAGE_DIR)/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
set out [open $::env(STAGE_DIR)/route_checks.rpt w]
puts $out [format "%-20s %s" removed_buffers [llength $removals]]
puts $out [format "%-20s %s" router_violations $violations]
puts $out [format "%-20s %s" antenna_violations $antennas]
close $out

save_stage

# ---------------------------------------------------------------------------
# Parasitics for the final stage
# ---------------------------------------------------------------------------
# Extracted after the database is saved, as in the ECO stage before it
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$::env(DESIGN).spef
