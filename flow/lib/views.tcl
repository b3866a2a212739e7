# ============================================================================
# views.tcl : routed block LEF and one corner's timing model
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(LEVEL_DIR)/setup.tcl

set corner $::env(CORNER)
set base   $::env(STAGE_DIR)/$::env(DESIGN)

# One corner a session: with several loaded, every model would take the
# slow corner's clock-to-output and hide hold at the level above.
read_corner $corner
read_db $base.odb

# The constraints have no port drivers, which the model would count into
# every arc. Clocks are propagated through the built trees, so the model
# carries the partition's own clock latency.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $base.spef

# ---------------------------------------------------------------------------
# LEF, once, from the slow session
# ---------------------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $base.lef
}

# ---------------------------------------------------------------------------
# Timing model of this corner
# ---------------------------------------------------------------------------
write_timing_model -library_name $::env(DESIGN)_$corner $base.$corner.lib

# ---------------------------------------------------------------------------
# Clock figures of this corner
# ---------------------------------------------------------------------------
# The level above balances to these latencies. Where the level names a
# return port, its registers are reported apart on the port's clock.
set groups {}
if {[info exists return_port_inputs]} {
  set registers [lmap inst [registers_fed_by_ports [get_ports $return_port_inputs] 8] {
    string map {\\ {}} [$inst getName]
  }]
  dict set groups $south_clock [list return_port $registers]
}
report_clock_figures $base.clock_$corner.rpt $groups
report_clock_latency -digits 1 > $::env(VIEW_LOG_DIR)/clock_latency_$corner.rpt
