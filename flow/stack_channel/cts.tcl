# ============================================================================
# cts.tcl : stack channel clock trees and timing repair
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corners {SS FF}
read_corners $corners
read_db $::env(DESIGN_DIR)/place/$::env(DESIGN).odb
read_sdc $::env(SDC_FILE)
platform_settings

# ---------------------------------------------------------------------------
# Clock wires
# ---------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Input port buffers
# ---------------------------------------------------------------------------
# Every input gets its own buffer at the pin, as sign-off asks. On the
# stack port the buffer is part of the delay that hold needs anyway.
buffer_ports -inputs -buffer_cell $port_buffer

# The chains were stitched after the output buffers went in, so a scan
# output that a flop drives gets its buffer here
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set stem [regsub -all {[^A-Za-z0-9]+} [string trimright $name \]] _]
  if {![regexp {^BUF} [[[[net_driver $net] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name ${stem}_buffer -net_name ${stem}_flop
  }
}
detailed_placement

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# The register files come off the clock for the tree build and are hung on
# the nearest leaf afterwards, so that they are clocked with the registers
# beside them rather than on a macro tree of their own.
set macro_clocks [detach_macro_clocks]
puts "clock: [llength $macro_clocks] macro clock pins detached"

# SLVT clock cells: each ps of stack tree insertion is hold repair on the
# 161 stack inputs, and the top balances its tree to this clk_core latency.
# The tree's few hundred cells stay far inside the SLVT share.
set clock_buffers  {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root     BUFx12_ASAP7_75t_SL
set clock_max_skew 25.0
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew
attach_macro_clocks $macro_clocks $clock_root
report_cts -out_file $::env(STAGE_DIR)/cts.rpt

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------
# Port delays now count from the registers' mean clock arrival.
estimate_parasitics -placement
read_tree_sdc
foreach corner $corners {
  report_clock_latency -corner $corner -digits 1 >> $::env(STAGE_DIR)/clock_latency_tree.rpt
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
hold_scan_enable_tree $scan_enable_port 1

# ---------------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------------
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
foreach corner $corners {
  report_clock_latency -corner $corner -digits 1 >> $::env(STAGE_DIR)/clock_latency.rpt
  report_clock_skew -corner $corner -digits 1 >> $::env(STAGE_DIR)/clock_skew.rpt
}
save_stage
