# Reorder buffer top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 76000

[limits]
# Share of the 3% rail budget; each partition holds the other 0.6%
ir_drop_pct = 2.4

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
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.0750]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Stack return ports: the PHY launches data with its clock, so budgets count from the clock pin
[[timing.port]]
name = ["stk*"]
modes = ["func"]
input_ns = [0.040, 0.290]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["egress_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ctx_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Resets, scan ports and clock pins in the functional mode: half a period of their clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan shift at 100 MHz: a fifth of the period on each side of the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 2.5
fakeram7_256x32 = 1.2

# One cell per core cycle: 512 bits at 1.475 GHz
[[goal]]
figure = "bench_release_gbps"
min = 755

# Outline at 62% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 109500
