# ============================================================================
# handoff_check.tcl : hand-off constraints read back in a bare timer
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/corners.tcl

set mode   $::env(MODE)
set check  "handoff_check $mode"
set base   $::env(HANDOFF_DIR)/$::env(DESIGN)

proc stop {check message} {
  puts "FAIL $check: $message"
  exit 1
}

foreach file [list $base.v $base.SS.spef $base.$mode.sdc $::env(HANDOFF_LOG_DIR)/$mode.figures] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop $check "missing $file"
  }
}

# The file must stand alone, whether or not this machine holds the helper
set handle [open $base.$mode.sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\s} $text] || [regexp {at_mean_arrival|mean_clock_arrival|/opt/} $text]} {
  stop $check "$base.$mode.sdc sources a helper or names one"
}

# ---------------------------------------------------------------------------
# Netlist, parasitics and the written constraints
# ---------------------------------------------------------------------------
# Nothing of the flow is sourced but the library lists, so a constraint
# that still needs a helper stops the read.
set corners $::env(CHECK_CORNERS)
read_corners $corners
read_verilog $base.v
link_design $::env(DESIGN)
# A name that no longer matches is only a warning to the timer, so any
# warning while the file is read fails the check. The open timer runs the
# captured command in a scope of its own and drops its errors, so the read
# keeps its error in a global.
proc read_constraints {file} {
  if {[catch {read_sdc $file} message]} {
    set ::read_error $message
  }
}

set ::read_error ""
with_output_to_variable messages [list read_constraints $base.$mode.sdc]
if {$::read_error ne ""} {
  stop $check "the constraints do not read back: $::read_error"
}
if {[regexp -nocase -line {^.*warning.*$} $messages first]} {
  stop $check "the constraints read back with warnings, first: $first"
}
if {[llength [all_clocks]] == 0} {
  stop $check "no clock defined after reading $base.$mode.sdc"
}
read_spef $base.SS.spef

# ---------------------------------------------------------------------------
# Slack against the session that wrote the file
# ---------------------------------------------------------------------------
# In the router's timer the netlist and the database time alike, so with
# CHECK_COMPARE set the two sessions must agree to half a picosecond. The
# open timer is another version, which reads a few picoseconds apart on
# the same files, so there the figures are only printed.
set handle [open $::env(HANDOFF_LOG_DIR)/$mode.figures]
set written [read $handle]
close $handle
set figures {}
set differ 0
foreach {corner written_setup written_hold} $written {
  if {$corner ni $corners} {
    continue
  }
  set setup [worst_slack -corner $corner -max]
  set hold  [worst_slack -corner $corner -min]
  lappend figures [format "%s setup %.1f ps (written %.1f), hold %.1f ps (written %.1f)" \
    $corner $setup $written_setup $hold $written_hold]
  if {abs($setup - $written_setup) > 0.5 || abs($hold - $written_hold) > 0.5} {
    set differ 1
  }
}
if {[llength $figures] != [llength $corners]} {
  stop $check "the writing session has no figures of every corner in $corners"
}
if {$differ && $::env(CHECK_COMPARE)} {
  stop $check "slack differs from the writing session: [join $figures {; }]"
}
puts "PASS $check: $base.$mode.sdc reads back alone; [join $figures {; }]"
