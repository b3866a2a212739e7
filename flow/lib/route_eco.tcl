# ============================================================================
# route_eco.tcl : the routing stage's last violations mended on its database
# ============================================================================
# Nets named in the routing stage's last check lose their wires and are
# routed again in an incremental global route and a detailed route, in up
# to four rounds. Every other wire stays. A level whose routing stage ends
# clean passes through unchanged.

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
load_tree_stage route $corners

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjust

# ---------------------------------------------------------------------------
# Nets in violations
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

# Signal nets named in a detailed-route report
proc violation_nets {report} {
  set block [ord::get_db_block]
  set names {}
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
          lappend names $name
        }
      }
    }
    close $handle
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_eco: net $name of $report is not in the database"
    }
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
# Each round takes the wires off the nets of the last check's violations
# and routes them again. A round that leaves violations hands its own
# check to the next; the rounds stop when none is left.
set rounds 4
file delete {*}[glob -nocomplain $::env(STAGE_DIR)/round_*.rpt]
set report $::env(DESIGN_DIR)/route/drc.rpt
set rerouted {}
for {set round 1} {$round <= $rounds} {incr round} {
  set nets [violation_nets $report]
  puts "route_eco: round $round, [llength $nets] nets in violations"
  if {[llength $nets] == 0} {
    break
  }
  foreach net $nets {
    lappend rerouted [$net getName]
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
  detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
  set report $::env(STAGE_DIR)/round_$round.rpt
  detailed_route -check_only -output_drc $report
}
set nets [lsort -unique $rerouted]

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
puts $out [format "%-20s %s" rerouted_nets [llength $nets]]
puts $out [format "%-20s %s" router_violations $violations]
puts $out [format "%-20s %s" antenna_violations $antennas]
close $out

save_stage

# ---------------------------------------------------------------------------
# Parasitics for the final stage
# ---------------------------------------------------------------------------
# Extracted after the database is saved, since extraction drops the
# router's patches. The final stage times its threshold recovery on them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$::env(DESIGN).spef
