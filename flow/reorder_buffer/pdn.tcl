# ============================================================================
# pdn.tcl : top power grid, M1 to M9
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(LEVEL_DIR)/setup.tcl

load_stage floorplan

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Bump array
# ---------------------------------------------------------------------------
# Bump columns and rows are 50 um apart from a corner bump at half a pitch
# in from the die corner, with VDD and VSS alternating. Each bump column
# gets an M9 pair and each bump row an M8 pair, so every bump lands on a
# strap of its own rail. M8 pairs also stand between the bump rows: with
# M8 only under the rows, the current from the M9 straps crossed up to
# 25 um of thin M8 and M7 to the partitions, which dropped 6.7% (run
# top-12).
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [dbu_to_um [$core xMin]]
set core_y0 [dbu_to_um [$core yMin]]
set pair_spacing $strap_width_top
set bump_first   [expr {$bump_pitch / 2}]
set top_offset   [expr {$bump_first - $pair_spacing / 2 - $strap_width_top}]
puts [format "bumps: first column and row at %.1f um, pitch %.1f um" $bump_first $bump_pitch]

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------
# M7 straps are the only layer that reaches the partitions' M6 pins, and
# M7 also carries signals over the partitions, so its straps are sparse.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 \
  -offset $strap_offset_m5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 \
  -offset 0.52
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -spacing 0.512 \
  -pitch $strap_pitch_m7 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width_top -spacing $pair_spacing \
  -pitch $strap_pitch_m8 -offset [expr {$top_offset - $core_y0}]
add_pdn_stripe -grid core -layer M9 -width $strap_width_top -spacing $pair_spacing \
  -pitch $bump_pitch -offset [expr {$top_offset - $core_x0}]

# V6 and V7 cuts need 45 nm and V8 cuts 57 nm of spacing, which pdngen's
# default arrays break, so the cut pitch is set on those connections.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# Their M6 supply pins meet the M7 straps that pass over them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------------------
# Window and header macros
# ---------------------------------------------------------------------------
# Their supply pins are M4 rails across the macro, joined by the M5 straps
# that pass over it.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [list $bank_master $header_master] -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_utilization $::env(STAGE_DIR)/utilization.rpt
save_stage
