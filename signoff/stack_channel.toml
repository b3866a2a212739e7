# ============================================================================
# stack_channel.toml : sign-off of the stack channel partition
# ============================================================================
include = "signoff/stack_channel.limits.toml"
design  = "designs/stack_channel.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/stack_channel/synth/stack_channel.v"
def   = "build/stack_channel/final/stack_channel.def"
gds   = "build/stack_channel/final/stack_channel.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/stack_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/stack_channel.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port of the partition is inside the top, so these budgets follow the
# data flow rather than a pin of the chip. The stack return port keeps the
# top's window at the pin, narrowed by 5 ps each way for the top's port
# buffers. North-edge outputs leave flops under the pins and inputs reach
# their first flop through a few gates, so most of the cycle goes to the top.
[[timing.port]]
name     = ["stk_*"]
modes    = ["func"]
input_ns = [0.035, 0.295]
against  = "pin"

[[timing.port]]
name       = ["cell_*", "stage_full", "ctx_gap_expired", "evt_*"]
modes      = ["func"]
output_pct = [0.0, 65.0]

[[timing.port]]
name      = ["pull_*", "ctx_opened", "ctx_closed", "cfg_*"]
modes     = ["func"]
input_pct = [0.0, 60.0]

# Resets and scan ports: half a period of their clock
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# Scan shift at 100 MHz, as at the top
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Elastic buffer, three side by side
# Window and header macros of the top, which the top's bench instantiates
# around the partition
[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The core end of each crossing is cleared by the registered core reset and
# the synchronized stack reset, the stack end by the synchronized core state.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_buffer_write.write_pointer_gray*"]
gated_by = ["core_reset_n*", "u_buffer_read.u_stack_up.second_stage*"]
reason   = "elastic buffer write pointer, Gray coded, into clk_core"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_buffer_read.read_pointer_gray*"]
gated_by = ["u_buffer_write.u_core_up.second_stage*"]
reason   = "elastic buffer read pointer, Gray coded, into clk_stk"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_buffer_write.overflow_toggle*", "u_buffer_read.slip_toggle*"]
gated_by = ["core_reset_n*", "u_buffer_read.u_stack_up.second_stage*", "u_buffer_write.u_core_up.second_stage*"]
reason   = "overflow drops and realign requests cross as toggles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_buffer_read.core_alive*", "u_buffer_read.u_stack_up.second_stage*"]
reason = "the registered core reset and the core side's acknowledge of a stack reset, which hold and release the write side's pointers"

[[crossing]]
scheme   = "synchroniser"
from     = ["stack_reset_n*"]
gated_by = ["core_reset_n*"]
reason   = "the stack reset, registered on clk_stk, is synchronized into clk_core to hold the read side"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"
