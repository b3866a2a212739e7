# ============================================================================
# stack_channel.func.sdc : stack channel partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set core_period  677.9
set stack_period 833.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period $core_period  [get_ports clk_core]
create_clock -name clk_stk  -period $stack_period [get_ports clk_stk]

# Setup 3% of the period, rounded up to 0.1 ps
set_clock_uncertainty -setup 20.4 [get_clocks clk_core]
set_clock_uncertainty -setup 25.0 [get_clocks clk_stk]
set_clock_uncertainty -hold  8.0  [get_clocks {clk_core clk_stk}]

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
# Scan shift is off in the functional mode, so the enable is held low
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The timing views leave the driver out, because the view would count it
# into every arc and the top adds its own.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

set core_mean  [at_mean_arrival clk_core]
set stack_mean [at_mean_arrival clk_stk]

# ----------------------------------------------------------------------------
# clk_stk: stack return port, south edge
# ----------------------------------------------------------------------------
# The PHY abuts the partition and launches with clk_stk, so the window of the
# top's pin (40 to 290 ps after the edge) applies at this pin. It is narrowed
# by 5 ps each way for uneven buffering of data and clock at the top's ports.
set stack_inputs [get_ports {stk_data[*] stk_check[*] stk_header[*] stk_valid}]
set_input_delay -clock clk_stk -max 295.0 $stack_inputs
set_input_delay -clock clk_stk -min  35.0 $stack_inputs

# Stack domain reset
set_input_delay {*}$stack_mean -max [expr {0.50 * $stack_period}] [get_ports rst_stk_n]
set_input_delay {*}$stack_mean -min 0.0                           [get_ports rst_stk_n]

# ----------------------------------------------------------------------------
# clk_core: cell bus, pull, context and event ports, north edge
# ----------------------------------------------------------------------------
# Every north-edge port is a flop-to-flop path across the boundary. Outputs
# leave flops that sit under the pins, and inputs reach their first flop
# through a few gates at most, so the top's wires and crossbar get 65% of the
# cycle on outputs and 60% on inputs.
set core_outputs [get_ports {cell_valid cell_last cell_payload[*] stage_full[*] ctx_gap_expired[*] evt_*}]
set_output_delay {*}$core_mean -max [expr {0.65 * $core_period}] $core_outputs
set_output_delay {*}$core_mean -min 0.0                          $core_outputs

set core_inputs [get_ports {pull_valid pull_bank[*] ctx_opened[*] ctx_closed[*] cfg_gap_timeout[*]}]
set_input_delay {*}$core_mean -max [expr {0.60 * $core_period}] $core_inputs
set_input_delay {*}$core_mean -min 0.0                          $core_inputs

# Core domain reset
set_input_delay {*}$core_mean -max [expr {0.50 * $core_period}] [get_ports rst_core_n]
set_input_delay {*}$core_mean -min 0.0                          [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# Scan ports: chain 0 on clk_stk, chain 1 on clk_core
# ----------------------------------------------------------------------------
set_input_delay  {*}$stack_mean -max [expr {0.50 * $stack_period}] [get_ports {scan_in[0]}]
set_input_delay  {*}$stack_mean -min 0.0                           [get_ports {scan_in[0]}]
set_output_delay {*}$stack_mean -max [expr {0.50 * $stack_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$stack_mean -min 0.0                           [get_ports {scan_out[0]}]
set_input_delay  {*}$core_mean  -max [expr {0.50 * $core_period}]  [get_ports {scan_in[1]}]
set_input_delay  {*}$core_mean  -min 0.0                           [get_ports {scan_in[1]}]
set_output_delay {*}$core_mean  -max [expr {0.50 * $core_period}]  [get_ports {scan_out[1]}]
set_output_delay {*}$core_mean  -min 0.0                           [get_ports {scan_out[1]}]

# ----------------------------------------------------------------------------
# Crossings between clk_stk and clk_core
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] stack_channel.crossings.sdc]
