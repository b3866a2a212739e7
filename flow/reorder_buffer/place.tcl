# ============================================================================
# place.tcl : top placement, scan stitching and repair
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(LEVEL_DIR)/setup.tcl

load_stage scan

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every port that switches gets a buffer at its pin, as sign-off asks. On
# a stack port the buffer sits in the rows under the partition pin.
# SLVT is kept for setup repair alone, since the specification caps its share.
set_dont_use *_SL
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ---------------------------------------------------------------------------
# Scan chains from a first placement
# ---------------------------------------------------------------------------
global_placement -density $place_density -random_seed $place_seed
stitch_scan_chains $scan_chains scan_in scan_out $sync_first_stage $scan_band_um

# The top's chain outputs were tied low when the port buffers went in, so
# each gets its own buffer now, apart from the last flop's functional load.
set block [ord::get_db_block]
foreach {index clock} $scan_chains {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set flop_net [$bterm getNet]
  set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
  $bterm disconnect
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] \
    "scan_out_${index}_buffer"]
  [$buffer findITerm A] connect $flop_net
  [$buffer findITerm Y] connect $port_net
  set driver [[net_driver $flop_net] getInst]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
}

# The chain inputs were unconnected when the port buffers went in, so each
# gets its own buffer now, ahead of the first flop of its chain. Without
# it, hold repair, which keeps off the port nets below, could not pad the
# path from the pin to that flop.
foreach {index clock} $scan_chains {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set flop_net [$bterm getNet]
  set port_net [odb::dbNet_create $block "scan_in_${index}_port"]
  $bterm disconnect
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] \
    "scan_in_${index}_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $flop_net
  foreach iterm [$flop_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      break
    }
  }
  $buffer setPlacementStatus PLACED
}
global_connect

# Each port keeps the buffer at its pin. Repair took some of them out and
# drove ports from its own cells, and one input (egress_ready) then met
# logic with no buffer (run top-12). Repair may change what lies behind a
# port buffer, not the net to the pin. Clock ports and the scan enable,
# whose trees are built on those nets, are left out.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in [concat $north_clock hclk $stack_clock_ports $scan_enable_port]} {
    continue
  }
  $net setDoNotTouch 1
  incr port_nets
}
puts "port nets held: $port_nets"

# ---------------------------------------------------------------------------
# Timing-driven placement with the chains in
# ---------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed

# ---------------------------------------------------------------------------
# Design repair
# ---------------------------------------------------------------------------
# The scan enable is held by case analysis in the functional mode, and
# plain repair leaves such a net with all its loads. The hook builds its tree.
estimate_parasitics -placement
repair_design
run_hook scan_enable_tree
detailed_placement

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
unset_dont_use *_SL
bar_cells
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
run_hook place_report
save_stage
