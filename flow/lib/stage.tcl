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
