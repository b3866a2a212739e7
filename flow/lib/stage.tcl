# ============================================================================
# stage.tcl : saving a stage database and its reports
# ============================================================================

# Database, DEF and netlist of a stage. The DEF is for OpenROAD and signoff,
# which can't read every writer's database.
proc save_stage {} {
  set base $::env(STAGE_DIR)/$::env(DESIGN)
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
}

# Worst and total negative slack of one path group, from its endpoints
proc group_slacks {group path_delay} {
  set file $::env(STAGE_DIR)/endpoints.tmp
  report_checks -path_delay $path_delay -path_group $group -format end \
    -group_path_count 100000 -endpoint_path_count 1 > $file
  set worst ""
  set total 0.0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  close $handle
  file delete $file
  return [list $worst $total]
}

# Slack by clock, the worst paths and the limits
proc report_stage {} {
  set dir $::env(STAGE_DIR)
  set summary [open $dir/slack.rpt w]
  puts $summary [format "%-12s %-6s %10s %12s" group check worst_ps tns_ps]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check path_delay} {setup max hold min} {
      lassign [group_slacks $name $path_delay] worst total
      puts $summary [format "%-12s %-6s %10s %12.1f" $name $check $worst $total]
    }
  }
  close $summary
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 > $dir/setup_paths.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $dir/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
  report_design_area > $dir/area.rpt
  report_utilization $dir/utilization.rpt
}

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
      error "net $name of $report is not in the database"
    }
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Each round takes the wires off the nets of the last check's violations
# and routes them again. A round that leaves violations hands its own
# check to the next; the rounds stop when none is left. Returns the names
# of the nets routed again.
proc reroute_violations {report rounds} {
  file delete {*}[glob -nocomplain $::env(STAGE_DIR)/round_*.rpt]
  set rerouted {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [violation_nets $report]
    puts "round $round, [llength $nets] nets in violations"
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
  return [lsort -unique $rerouted]
}
