# ============================================================================
# stack_channel.crossings.sdc : bounds between clk_stk and clk_core
# ============================================================================

# Elastic buffer pointers, resets and event toggles cross through two-flop
# synchronizers. Each path is bounded to 600 ps from launch to the first stage,
# without clock latency, because the clocks have no phase relation.
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks clk_stk]  -to [get_clocks clk_core]
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_stk]

# A hold check between unrelated edges means nothing, and the synchronizers
# take whatever arrives. The setup side keeps the bound above.
set_false_path -hold -from [get_clocks clk_stk]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_stk]

# Gray pointers: at most 600 ps from the pointer flop to the first stage, named
# apart so that the pointer keeps its bound whatever the clock-wide one becomes.
# Their 200 ps skew between bits has no SDC form and is measured on the layout.
set_max_delay 600.0 -ignore_clock_latency -from [get_cells u_buffer_write.write_pointer_gray*] -to [get_cells u_buffer_read.g_write_sync*.u_sync.first_stage*]
set_max_delay 600.0 -ignore_clock_latency -from [get_cells u_buffer_read.read_pointer_gray*]  -to [get_cells u_buffer_write.g_read_sync*.u_sync.first_stage*]
