# ============================================================================
# flat_timing.tcl : setup and hold across the partition boundary
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LEVEL_DIR)/setup.tcl

# ---------------------------------------------------------------------------
# Verdicts and inputs
# ---------------------------------------------------------------------------
# A report that cannot read what it needs fails, so that no missing file or
# section ever reads as a pass.
proc stop {check message} {
  puts "FAIL $check: $message"
  exit 1
}

proc require_files {check args} {
  foreach file $args {
    if {![file isfile $file] || [file size $file] == 0} {
      stop $check "missing input $file"
    }
  }
}

proc read_text {check file} {
  require_files $check $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc report_dir {} {
  file mkdir $::env(REPORT_DIR)
  return $::env(REPORT_DIR)
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Every net with a load must carry parasitics. Drivers without loads (unused
# macro outputs, open inputs) are listed by the timer too and are harmless.
# With estimated parasitics the estimator leaves out the nets of tie cells.
proc check_annotation {check {allow_ties 0}} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set listed 0
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^Found [0-9]+ .*drivers\.$} $line]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      stop $check "unparsed line in the annotation report: $line"
    }
    incr listed
    set driver [get_pins -quiet $name]
    set master ""
    if {$driver ne ""} {
      set master [get_property [get_cells -of_objects $driver] ref_name]
    } else {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      stop $check "unannotated driver $name not found in the design"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction != output"]] == 0} {
      continue
    }
    if {!($allow_ties && [string match TIE* $master])} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    stop $check "[llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
  }
  puts "parasitics: every loaded net annotated, $listed drivers without load or estimate listed"
}

# ---------------------------------------------------------------------------
# One routed level on its own
# ---------------------------------------------------------------------------
proc read_routed_level {check corner} {
  set base $::env(ROUTED_DIR)/$::env(DESIGN)
  require_files $check $base.odb $base.spef $::env(SDC_FILE)
  read_corner $corner
  read_db $base.odb
  read_spef $base.spef
  read_tree_sdc
  check_annotation $check
}

# ---------------------------------------------------------------------------
# Both levels linked flat
# ---------------------------------------------------------------------------
# The top is read from its final netlist and parasitics. Until the top is
# routed, the placed netlist with parasitics estimated from the placement
# can stand in, but only when FLAT_ESTIMATED is set, since its clocks are
# ideal and its wires guessed.
proc flat_top_stage {check} {
  set stage $::env(FLAT_STAGE)
  if {$stage eq "final"} {
    return final
  }
  if {$stage ne "place"} {
    stop $check "FLAT_STAGE must be final or place, not $stage"
  }
  if {![info exists ::env(FLAT_ESTIMATED)] || $::env(FLAT_ESTIMATED) ne "1"} {
    stop $check "the top is read from its placement only with FLAT_ESTIMATED=1"
  }
  return place
}

proc flat_label {stage} {
  if {$stage eq "place"} {
    return "placed top, estimated parasitics"
  }
  return "routed top, extracted parasitics"
}

# Physical cells have no timing view and stay empty in the linked design
proc check_cells_linked {check} {
  set empty {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
      continue
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr empty $master
    }
  }
  if {[dict size $empty] > 0} {
    stop $check "cells without a timing view: $empty"
  }
}

# Libraries of both levels, without the partition's own timing view, so that
# its copies link to its netlist
proc read_flat_design {check corner stage} {
  global partition_master
  set top_base    $::env(DESIGN_DIR)/$stage/$::env(DESIGN)
  set block_base  $::env(PARTITION_DIR)/$partition_master
  set top_netlist $top_base.v
  set top_spef    $top_base.spef
  if {$stage eq "place"} {
    set top_netlist $::env(ESTIMATED_NETLIST)
    set top_spef    $::env(ESTIMATED_SPEF)
  }
  require_files $check $top_netlist $block_base.v $block_base.spef $top_spef

  set done {}
  foreach lib [concat [corner_libraries $corner] $::env(PARTITION_MACRO_LIBS_$corner)] {
    if {$lib ni $done && ![string match $partition_master.* [file tail $lib]]} {
      read_liberty $lib
      lappend done $lib
    }
  }
  read_verilog $block_base.v
  read_verilog $top_netlist
  link_design $::env(DESIGN)
  check_cells_linked $check

  set copies [get_cells -quiet -filter "ref_name == $partition_master" *]
  if {[llength $copies] == 0} {
    stop $check "no instance of $partition_master in $top_netlist"
  }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $block_base.spef
  }
  read_spef $top_spef
  check_annotation $check [expr {$stage eq "place"}]
  return $copies
}

# Clock of the level above that reaches a pin of a partition copy, traced
# back through the top's clock buffers and inverters to the clock's port
proc clock_at_pin {check pin} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          if {[get_full_name $source] eq [get_full_name $port]} {
            return [get_name $clock]
          }
        }
      }
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
      break
    }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      break
    }
    set net [get_nets -quiet -of_objects $input]
  }
  stop $check "no clock of the top reaches $pin"
}

# The partition's exceptions and macro derates, which the top's files leave
# to the partition. Its crossing file is read line by line, with clocks
# renamed to the top's and cell patterns moved under each copy. A pattern
# that matches nothing stops the run, because the bound would then fall on
# every path between the two clocks.
proc read_partition_exceptions {check mode copies} {
  global partition_master
  set sdc_dir [file dirname $::env(SDC_FILE)]
  set own_sdc [read_text $check $sdc_dir/$partition_master.$mode.sdc]
  set crossings [read_text $check $sdc_dir/$partition_master.crossings.sdc]

  set clock_ports {}
  foreach line [split $own_sdc \n] {
    if {[regexp {^set_timing_derate .*get_lib_cells} $line]} {
      eval $line
    } elseif {[regexp {^create_clock -name (\S+) .*\[get_ports (\S+)\]} $line -> name port]} {
      dict set clock_ports $name $port
    }
  }
  if {[dict size $clock_ports] == 0} {
    stop $check "no clocks found in $partition_master.$mode.sdc"
  }

  set applied 0
  foreach copy $copies {
    set instance [get_full_name $copy]
    set clock_map {}
    dict for {name port} $clock_ports {
      dict set clock_map $name [clock_at_pin $check $instance/$port]
    }
    set command ""
    foreach line [split $crossings \n] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      append command $line
      if {[string index $command end] eq "\\"} {
        set command [string range $command 0 end-1]
        continue
      }
      foreach {whole kind pattern} [regexp -all -inline {\[get_(\w+) ([^\]]+)\]} $command] {
        switch $kind {
          clocks {
            if {![dict exists $clock_map $pattern]} {
              stop $check "partition clock $pattern has no match at $instance"
            }
            set replacement "\[get_clocks [dict get $clock_map $pattern]\]"
          }
          cells {
            if {[llength [get_cells -quiet $instance/$pattern]] == 0} {
              stop $check "partition exception names $pattern, not found under $instance"
            }
            set replacement "\[get_cells $instance/$pattern\]"
          }
          default {
            stop $check "partition exception with get_$kind not understood: $command"
          }
        }
        set command [string map [list $whole $replacement] $command]
      }
      eval $command
      incr applied
      set command ""
    }
  }
  puts "partition exceptions: $applied commands for [llength $copies] copies"
}

# Constraints of one mode. Behind built trees every clock is propagated.
# The placed top has no trees, so its clocks stay ideal, as in its own
# placement, which stands for trees balanced to the partitions' latency.
proc read_flat_constraints {check mode stage copies} {
  set ::env(SDC_FILE) [file dirname $::env(SDC_FILE)]/$::env(DESIGN).$mode.sdc
  require_files $check $::env(SDC_FILE)
  if {$stage eq "final"} {
    read_tree_sdc
  } else {
    set ::clock_tree_built 0
    read_sdc $::env(SDC_FILE)
  }
  read_partition_exceptions $check $mode $copies
}

# Worst slack, total negative slack and endpoint count of every path group,
# from one endpoint report. Returns {group {worst total count}}.
proc group_figures {check path_delay} {
  with_output_to_variable text {
    report_checks -path_delay $path_delay -format end -group_path_count 1000000 \
      -endpoint_path_count 1 -digits 2
  }
  set figures {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\S+ group (.+)$} $line -> name]} {
      set group $name
      dict set figures $group {"" 0.0 0}
    } elseif {[regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> slack]} {
      if {$group eq ""} {
        stop $check "endpoint before any group header: $line"
      }
      lassign [dict get $figures $group] worst total count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
      dict set figures $group [list $worst $total [incr count]]
    } elseif {[regexp {^\[(INFO|WARNING) } $line]} {
      puts $line
    } elseif {![regexp {^(\s*|-+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack)$} $line]} {
      stop $check "unparsed line in the endpoint report: $line"
    }
  }
  return $figures
}

if {[info exists reports_procs_only]} {
  return
}

# ===========================================================================
# Flat timing of one corner and one mode
# ===========================================================================
set corner $::env(CORNER)
set mode   $::env(MODE)
set check  "flat_timing $corner $mode"
set stage  [flat_top_stage $check]
set label  [flat_label $stage]
set start  [clock seconds]

# ---------------------------------------------------------------------------
# Estimates for the placed top
# ---------------------------------------------------------------------------
# The flat design is linked from netlists and holds no placement, so the
# estimates are written from the placed database in a session of their own.
if {[info exists ::env(FLAT_STEP)] && $::env(FLAT_STEP) eq "estimate"} {
  set database $::env(DESIGN_DIR)/place/$::env(DESIGN).odb
  require_files "flat_timing estimate" $database
  read_corner $corner
  read_db $database
  platform_settings
  # The netlist is written here too, with each port's net under the port's
  # name, so that the estimates and the netlist name every net alike
  source $::env(FLOW_LIB)/port_nets.tcl
  name_port_nets "flat_timing estimate"
  write_verilog $::env(ESTIMATED_NETLIST)
  estimate_parasitics -placement -spef_file $::env(ESTIMATED_SPEF)
  puts "PASS flat_timing estimate: netlist and parasitics of the placed top in $::env(ESTIMATED_NETLIST) and $::env(ESTIMATED_SPEF)"
  exit 0
}

# ---------------------------------------------------------------------------
# Design, parasitics and constraints
# ---------------------------------------------------------------------------
set copies [read_flat_design $check $corner $stage]
read_flat_constraints $check $mode $stage $copies

# ---------------------------------------------------------------------------
# Slack by path group
# ---------------------------------------------------------------------------
set dir [report_dir]
set name flat_${corner}_$mode
set setup [group_figures $check max]
set hold  [group_figures $check min]
foreach clock [all_clocks] {
  foreach {kind figures} [list setup $setup hold $hold] {
    if {![dict exists $figures [get_name $clock]]} {
      stop $check "clock [get_name $clock] has no $kind paths"
    }
  }
}

set summary [open $dir/$name.rpt w]
puts $summary "Flat timing of $::env(DESIGN), corner $corner, mode $mode ($label)"
if {$stage eq "place"} {
  puts $summary "Clocks are ideal until the top's trees are built."
}
puts $summary ""
puts $summary [format "%-12s %-6s %10s %12s %10s" group check worst_ps tns_ps endpoints]
set failed {}
set worst_setup ""
set worst_hold ""
foreach {kind figures} [list setup $setup hold $hold] {
  dict for {group values} $figures {
    lassign $values worst total count
    puts $summary [format "%-12s %-6s %10.1f %12.1f %10d" $group $kind $worst $total $count]
    if {[set worst_$kind] eq "" || $worst < [set worst_$kind]} {
      set worst_$kind $worst
    }
    if {$worst < 0} {
      lappend failed "$group $kind $worst ps"
    }
  }
}
close $summary

# ---------------------------------------------------------------------------
# Worst paths by group
# ---------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $dir/${name}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $dir/${name}_hold_paths.rpt

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set elapsed [expr {[clock seconds] - $start}]
set figures [format "worst setup %.1f ps, worst hold %.1f ps, %d s" $worst_setup $worst_hold $elapsed]
if {[llength $failed] > 0} {
  puts "FAIL $check ($label): $figures; [join $failed {, }]"
  exit 1
}
puts "PASS $check ($label): $figures"
