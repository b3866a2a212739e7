# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# ---------------------------------------------------------------------------
# Settings from the make driver
# ---------------------------------------------------------------------------
set top        $::env(DESIGN)
set out_dir    $::env(STAGE_DIR)
set platform   $::env(PLATFORM_DIR)
set rtl_files  $::env(RTL_FILES)
set sdc_file   $::env(SDC_FILE)
set macro_libs $::env(MACRO_LIBS_SS)
set macro_lefs $::env(MACRO_LEFS)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries at the slow corner
# ---------------------------------------------------------------------------
# RVT comes first because the first library sets the units.
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# ---------------------------------------------------------------------------
# Cell choice
# ---------------------------------------------------------------------------
# Scan flops are swapped in after the floorplan. DFFHQx4 has no scan twin,
# so every flop maps to the DFFHQN family, which swaps to SDFH. Clock gates
# are only instantiated, since inference is off.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* \
  DFFASRHQN* DHLx* DLLx*]

set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# ---------------------------------------------------------------------------
# Registers and polarity
# ---------------------------------------------------------------------------
# Registers keep the names and polarity of the RTL, so that the register
# check and the equivalence proof pair them one to one.
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity
set_reset_inputs $::env(RESET_PORTS)

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------
# A hardened partition is read as a black box, its views come from its layout
set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend blackboxes -blackbox $module
  }
}
read_rtl -top $top {*}$blackboxes {*}$rtl_files
# The constraints source the sign-off helper for mean clock arrivals
read_sdc -read_dir /opt/signoff $sdc_file

# The inner stages guide the equivalence proof of this netlist
synthesize -effort medium -stages $out_dir/stages
report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells.rpt
report_checks -path_count 20  > $out_dir/paths.rpt

write_netlist $out_dir/$top.v
