# ============================================================================
# reorder_buffer.crossings.sdc : bounds between the top's unrelated clocks
# ============================================================================

# Register requests and acknowledges, the resets and the interrupt cross
# through two-flop synchronizers, and the held address and data words are
# sampled only after a synchronized request. Each path is bounded to 600 ps
# without clock latency, because the clocks have no phase relation. No Gray bus
# crosses at this level. The elastic buffers' pointers cross inside each
# partition and are bounded by the partition's own constraints.
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks clk_core]
set_max_delay 600.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]

# A hold check between unrelated edges means nothing. The setup side keeps
# the bound above.
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
