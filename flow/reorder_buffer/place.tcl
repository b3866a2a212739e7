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
global_connect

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
