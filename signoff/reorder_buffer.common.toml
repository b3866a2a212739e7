# ============================================================================
# reorder_buffer.common.toml : modes, macros and crossings of the top
# ============================================================================
# Shared by the release top and its ECO. The including file sets the
# partition's views in channel_views.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/reorder_buffer.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/reorder_buffer.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Window banks, two per bank
[[macro]]
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

# Cell headers
[[macro]]
name  = "fakeram7_256x32"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/macros/fakeram7_256x32.sv"]

# Elastic buffers inside each partition
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Hardened partition, placed four times; its views come from its own layout
[[macro]]
name = "stack_channel"
lef  = "build/stack_channel/final/stack_channel.lef"
gds  = "build/stack_channel/final/stack_channel.gds"
lib  = { slow = "$channel_views/stack_channel.SS.lib", typical = "$channel_views/stack_channel.TT.lib", fast = "$channel_views/stack_channel.FF.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Register accesses cross by a request and acknowledge handshake. The core
# end is cleared by the registered core reset and the synchronized AHB reset.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_registers.slave_state[0]*"]
gated_by = ["u_registers.core_rst_n*", "u_registers.u_ahb_reset_sync.second_stage*"]
reason   = "register request from hclk into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.acknowledge*"]
reason = "register acknowledge from clk_core into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.request_address*", "u_registers.request_write*", "u_registers.request_data*"]
reason = "request words hold while the request is high and are captured through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.core_read_data*"]
reason = "read data holds from the access until the next capture and is loaded once the synchronized acknowledge completes the transfer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_core_registers.interrupt*"]
reason = "registered interrupt level from clk_core into hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.core_rst_n*"]
reason = "registered core reset, so that the AHB slave answers with an error while the core side is held"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.ahb_rst_n*"]
reason = "the AHB reset, registered on hclk, is synchronized into clk_core to clear the core end of the handshake"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
          "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
          "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable field is wider than 16 bits, and the slave treats SEQ and NONSEQ transfers alike, so htrans[0] is not read"
