# ============================================================================
# final.tcl : final database, netlist, parasitics and reports
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
# The routing stage's database, or the ECO stage's that mends it
load_tree_stage $::env(FINAL_SOURCE) $corners

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------
# Each port's net bears the port's name, as a netlist reads it. The flow
# gives a chain port's net a name of its own when it puts a buffer at the
# port, and the net behind that buffer keeps the port's name; sign-off then
# read the port as unread and the buffer's input as undriven (run top-16).
# A net that bears a port's name without reaching the port is renamed
# first, then the port's net takes the name.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    set new_name "[regsub -all {[][]} $name _]_internal"
    $other rename $new_name
    puts "final: net $name renamed $new_name"
  }
  puts "final: net [$port_net getName] renamed $name"
  $port_net rename $name
}

# Written before extraction, which drops the router's patches. The netlist
# leaves out taps and fillers, which have no function.
set base $::env(STAGE_DIR)/$::env(DESIGN)
write_db  $base.odb
write_def $base.def
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $base.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The platform has one set of extraction rules, so one SPEF serves every
# corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef
read_spef $base.spef

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_stage
set out [open $::env(STAGE_DIR)/corners.rpt w]
puts $out [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $corners {
  puts $out [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $out

set latency $::env(STAGE_DIR)/clock_latency.rpt
set skew    $::env(STAGE_DIR)/clock_skew.rpt
file delete $latency $skew
foreach corner $corners {
  foreach file [list $latency $skew] {
    set handle [open $file a]
    puts $handle "Corner $corner"
    close $handle
  }
  report_clock_latency -corner $corner -digits 1 >> $latency
  report_clock_skew -corner $corner -digits 1 >> $skew
}
