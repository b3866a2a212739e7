# ============================================================================
# reorder_buffer.shift.sdc : reorder buffer top level, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

set shift_period 10000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# All six clocks shift at 100 MHz, each from its own pin
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name hclk     -period $shift_period [get_ports hclk]
foreach stack {0 1 2 3} {
    create_clock -name clk_stk$stack -period $shift_period [get_ports clk_stk$stack]
}

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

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
# The tester holds the scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set core_mean [at_mean_arrival clk_core]
set ahb_mean  [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# clk_stk0 to clk_stk3: chain 2S and the return port of stack S
# ----------------------------------------------------------------------------
foreach stack {0 1 2 3} {
    set stack_mean [at_mean_arrival clk_stk$stack]
    set chain [expr {2 * $stack}]
    set stack_inputs [get_ports "scan_in\[$chain\] stk${stack}_data\[*\] stk${stack}_check\[*\] stk${stack}_header\[*\] stk${stack}_valid rst_stk${stack}_n"]
    set_input_delay  {*}$stack_mean -max 2000.0 $stack_inputs
    set_input_delay  {*}$stack_mean -min 0.0    $stack_inputs
    set_output_delay {*}$stack_mean -max 2000.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$stack_mean -min 0.0    [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# clk_core: chains 2S+1 and 8, egress and scheduler ports
# ----------------------------------------------------------------------------
set core_inputs [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[8] egress_ready ctx_open[*] ctx_valid rst_core_n}]
set_input_delay {*}$core_mean -max 2000.0 $core_inputs
set_input_delay {*}$core_mean -min 0.0    $core_inputs

set core_outputs [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[8] egress_data[*] egress_valid ctx_idle[*] ctx_advance_valid ctx_advance_context[*]}]
set_output_delay {*}$core_mean -max 2000.0 $core_outputs
set_output_delay {*}$core_mean -min 0.0    $core_outputs

# ----------------------------------------------------------------------------
# hclk: chain 9 and the AHB-Lite slave
# ----------------------------------------------------------------------------
set ahb_inputs [get_ports {scan_in[9] ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb_mean -max 2000.0 $ahb_inputs
set_input_delay {*}$ahb_mean -min 0.0    $ahb_inputs

set ahb_outputs [get_ports {scan_out[9] ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$ahb_mean -max 2000.0 $ahb_outputs
set_output_delay {*}$ahb_mean -min 0.0    $ahb_outputs

# ----------------------------------------------------------------------------
# Crossings between hclk and clk_core
# ----------------------------------------------------------------------------
# The chains stay inside one clock each, and the tester does not align the
# clock pins, so the functional crossings keep the same bounds while shifting.
source [file join [file dirname [info script]] reorder_buffer.crossings.sdc]
