# ============================================================================
# stack_channel.shift.sdc : stack channel partition, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

set shift_period 10000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 100 MHz, each from its own pin
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_stk  -period $shift_period [get_ports clk_stk]

set_clock_uncertainty -setup 300.0 [get_clocks {clk_core clk_stk}]
set_clock_uncertainty -hold  8.0   [get_clocks {clk_core clk_stk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Elastic buffer macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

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

set core_mean  [at_mean_arrival clk_core]
set stack_mean [at_mean_arrival clk_stk]

# ----------------------------------------------------------------------------
# clk_stk: chain 0, return port and stack reset
# ----------------------------------------------------------------------------
set stack_inputs [get_ports {scan_in[0] stk_data[*] stk_check[*] stk_header[*] stk_valid rst_stk_n}]
set_input_delay  {*}$stack_mean -max 2000.0 $stack_inputs
set_input_delay  {*}$stack_mean -min 0.0    $stack_inputs
set_output_delay {*}$stack_mean -max 2000.0 [get_ports {scan_out[0]}]
set_output_delay {*}$stack_mean -min 0.0    [get_ports {scan_out[0]}]

# ----------------------------------------------------------------------------
# clk_core: chain 1 and the north-edge ports
# ----------------------------------------------------------------------------
set core_inputs [get_ports {scan_in[1] pull_valid pull_bank[*] ctx_opened[*] ctx_closed[*] cfg_gap_timeout[*] rst_core_n}]
set_input_delay {*}$core_mean -max 2000.0 $core_inputs
set_input_delay {*}$core_mean -min 0.0    $core_inputs

set core_outputs [get_ports {scan_out[1] cell_valid cell_last cell_payload[*] stage_full[*] ctx_gap_expired[*] evt_*}]
set_output_delay {*}$core_mean -max 2000.0 $core_outputs
set_output_delay {*}$core_mean -min 0.0    $core_outputs

# ----------------------------------------------------------------------------
# Crossings between clk_stk and clk_core
# ----------------------------------------------------------------------------
# The chains stay inside one clock each, and the tester does not align the two
# clock pins, so the functional crossings keep the same bounds while shifting.
source [file join [file dirname [info script]] stack_channel.crossings.sdc]
