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

# Gray pointers, one bound per bus: the write pointer from clk_stk to the core
# side and the read pointer from clk_core to the stack side. Each bit must reach
# its first stage within 600 ps of the launching edge, clock latency left out,
# and the seven bits of a bus within 200 ps of each other. Both keep one pointer
# step well inside the 677.9 ps core period, so a capture edge sees at most one
# bit in change and the synchronized value is the old pointer or the new one.
# The bound is named per bus so that it holds whatever the clock-wide one
# becomes. Skew has no SDC form. It is held by the partition's short trees and
# pointer wires, and make gray-report measures it on the routed layout at SS
# and FF.
set_max_delay 600.0 -ignore_clock_latency -from [get_cells u_buffer_write.write_pointer_gray*] -to [get_cells u_buffer_read.g_write_sync*.u_sync.first_stage*]
set_max_delay 600.0 -ignore_clock_latency -from [get_cells u_buffer_read.read_pointer_gray*]  -to [get_cells u_buffer_write.g_read_sync*.u_sync.first_stage*]
