# ============================================================================
# handoff_sdc.tcl : one mode's constraints written out resolved
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(LEVEL_DIR)/setup.tcl

set mode   $::env(MODE)
set base   $::env(STAGE_DIR)/$::env(DESIGN)
set output $::env(HANDOFF_DIR)/$::env(DESIGN).$mode.sdc

# ---------------------------------------------------------------------------
# Routed level under the mode's own constraints
# ---------------------------------------------------------------------------
# Read as the final stage reads them, slow and fast corners together, so
# that each port budget takes the same reference register as in the flow.
read_corners {SS FF}
read_db $base.odb
set ::clock_tree_built 1
read_sdc [file dirname $::env(SDC_FILE)]/$::env(DESIGN).$mode.sdc
set_propagated_clock [all_clocks]
read_spef $base.spef

# ---------------------------------------------------------------------------
# Resolved constraints
# ---------------------------------------------------------------------------
# The written file holds plain commands: the reference registers of the
# port budgets are named, and no helper is sourced.
write_sdc -no_timestamp -digits 4 $output

# The port drivers come out tied to the slow corner's library file, which
# a session of another corner does not hold, so the library is dropped and
# the cell is found by name.
set handle [open $output]
set text [read $handle]
close $handle
regsub -all {(set_driving_cell) -library \S+ } $text {\1 } text
set handle [open $output w]
puts -nonewline $handle $text
close $handle
if {[regexp -line {^\s*source\s} $text] || [regexp {at_mean_arrival|mean_clock_arrival|/opt/} $text]} {
  puts "FAIL handoff_sdc $mode: $output still sources a helper or names one"
  exit 1
}

# ---------------------------------------------------------------------------
# Figures for the check that reads the file back
# ---------------------------------------------------------------------------
set figures {}
foreach corner {SS FF} {
  lappend figures $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]
}
set handle [open $::env(HANDOFF_LOG_DIR)/$mode.figures w]
puts $handle $figures
close $handle
puts [format "PASS handoff_sdc %s: %s written, setup %.1f ps at SS, hold %.1f ps at FF" $mode $output \
  [lindex $figures 1] [lindex $figures 5]]
