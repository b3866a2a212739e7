# ============================================================================
# repair_settings.tcl : the router's price of speed in area
# ============================================================================

# A level that sets repair_area_per_period in its setup lets timing repair
# spend that many percent of cell area for one percent of the period. The
# router's default stops repair early where area counts; at the top the
# cells fill under half the room between the macros.
if {[info exists ::repair_area_per_period]} {
  set_opt_config -area_per_period $::repair_area_per_period
}
