# ============================================================================
# reorder_buffer.func.sdc : reorder buffer top level, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set core_period  677.9
set stack_period 833.0
set ahb_period   2500.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk     -period $ahb_period  [get_ports hclk]
foreach stack {0 1 2 3} {
    create_clock -name clk_stk$stack -period $stack_period [get_ports clk_stk$stack]
}

# Setup 3% of the period, rounded up to 0.1 ps
set_clock_uncertainty -setup 20.4 [get_clocks clk_core]
set_clock_uncertainty -setup 25.0 [get_clocks clk_stk*]
set_clock_uncertainty -setup 75.0 [get_clocks hclk]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Window and header macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Scan shift is off in the functional mode, so the enable is held low
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set core_mean [at_mean_arrival clk_core]
set ahb_mean  [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# clk_stk0 to clk_stk3: stack return ports, south edge
# ----------------------------------------------------------------------------
# Each PHY launches with its own clock, which enters beside the data, so the
# window (40 to 290 ps after the edge) counts from the clock pin.
foreach stack {0 1 2 3} {
    set stack_inputs [get_ports "stk${stack}_data\[*\] stk${stack}_check\[*\] stk${stack}_header\[*\] stk${stack}_valid"]
    set_input_delay -clock clk_stk$stack -max 290.0 $stack_inputs
    set_input_delay -clock clk_stk$stack -min 40.0  $stack_inputs

    set stack_mean [at_mean_arrival clk_stk$stack]
    set_input_delay {*}$stack_mean -max [expr {0.50 * $stack_period}] [get_ports rst_stk${stack}_n]
    set_input_delay {*}$stack_mean -min 0.0                           [get_ports rst_stk${stack}_n]
}

# ----------------------------------------------------------------------------
# clk_core: egress port, north edge
# ----------------------------------------------------------------------------
set_output_delay {*}$core_mean -max 305.0 [get_ports {egress_data[*] egress_valid}]
set_output_delay {*}$core_mean -min 0.0   [get_ports {egress_data[*] egress_valid}]
set_input_delay  {*}$core_mean -max 270.0 [get_ports egress_ready]
set_input_delay  {*}$core_mean -min 0.0   [get_ports egress_ready]

# ----------------------------------------------------------------------------
# clk_core: dequeue scheduler, west edge
# ----------------------------------------------------------------------------
set_input_delay {*}$core_mean -max 340.0 [get_ports {ctx_open[*] ctx_valid}]
set_input_delay {*}$core_mean -min 0.0   [get_ports {ctx_open[*] ctx_valid}]

set scheduler_outputs [get_ports {ctx_idle[*] ctx_advance_valid ctx_advance_context[*]}]
set_output_delay {*}$core_mean -max [expr {0.50 * $core_period}] $scheduler_outputs
set_output_delay {*}$core_mean -min 0.0                          $scheduler_outputs

# Core reset
set_input_delay {*}$core_mean -max [expr {0.50 * $core_period}] [get_ports rst_core_n]
set_input_delay {*}$core_mean -min 0.0                          [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# hclk: AHB-Lite slave, west edge
# ----------------------------------------------------------------------------
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb_mean -max 1250.0 $ahb_inputs
set_input_delay {*}$ahb_mean -min 0.0    $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$ahb_mean -max 1250.0 $ahb_outputs
set_output_delay {*}$ahb_mean -min 0.0    $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports: chains 2S and 2S+1 in partition S, 8 on clk_core, 9 on hclk
# ----------------------------------------------------------------------------
foreach stack {0 1 2 3} {
    set stack_mean [at_mean_arrival clk_stk$stack]
    set chain [expr {2 * $stack}]
    set_input_delay  {*}$stack_mean -max [expr {0.50 * $stack_period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$stack_mean -min 0.0                           [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$stack_mean -max [expr {0.50 * $stack_period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$stack_mean -min 0.0                           [get_ports "scan_out\[$chain\]"]
}

set core_chains [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[8]}]
set_input_delay  {*}$core_mean -max [expr {0.50 * $core_period}] $core_chains
set_input_delay  {*}$core_mean -min 0.0                          $core_chains
set core_chains [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[8]}]
set_output_delay {*}$core_mean -max [expr {0.50 * $core_period}] $core_chains
set_output_delay {*}$core_mean -min 0.0                          $core_chains

set_input_delay  {*}$ahb_mean -max [expr {0.50 * $ahb_period}] [get_ports {scan_in[9]}]
set_input_delay  {*}$ahb_mean -min 0.0                         [get_ports {scan_in[9]}]
set_output_delay {*}$ahb_mean -max [expr {0.50 * $ahb_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$ahb_mean -min 0.0                         [get_ports {scan_out[9]}]

# ----------------------------------------------------------------------------
# Crossings between hclk and clk_core
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] reorder_buffer.crossings.sdc]
