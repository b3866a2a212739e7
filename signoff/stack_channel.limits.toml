# Stack channel partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 116000

[limits]
# Share of the 3% rail budget; the top holds the other 2.4%
ir_drop_pct = 0.6

[timing]
max_delay_ns = 0.6

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.0204]

[[timing.clock]]
name = "clk_stk*"
modes = ["func"]
period_ns = 0.8330
uncertainty_ns = [0.008, 0.0250]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 1.2

# Outline at 62% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 6600
