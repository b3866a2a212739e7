# ============================================================================
# reorder_buffer_eco.toml : sign-off of the top after its functional ECO
# ============================================================================
include = ["signoff/reorder_buffer.limits.toml", "signoff/reorder_buffer.common.toml"]
design  = "eco/design.json"

[vars]
channel_views = "build/stack_channel/final"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/reorder_buffer_eco/synth/reorder_buffer.v"
def   = "build/reorder_buffer_eco/final/reorder_buffer.def"
gds   = "build/reorder_buffer_eco/final/reorder_buffer.gds"

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------
# The routed top of release 1.0. Excepted, with their reasons:
# - the late-drop registers and the merge's arrival registers are new, so
#   they join the clock tree and bring logic of their own;
# - the merge's count register takes the new sum, and its output register
#   heads the new registers' stretch of scan chain;
# - the cells listed last drove only the count's old logic and were removed.
[frozen]
start  = "build/reorder_buffer/final/reorder_buffer.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_release_arbiter.head_arrived*", "u_release_arbiter.passed_*",
          "u_release_arbiter.evt_late_drop*", "u_window_drops.arrived*",
          "u_window_drops.extra_arrived*", "u_window_drops.pending*", "u_window_drops.pulse*",
          "_086973_", "_087661_", "_087662_", "_087664_", "_087665_", "_088403_",
          "_091009_", "_091010_", "_091123_", "_091124_", "_111381_", "_111382_",
          "_111383_", "_111557_", "_111558_", "_111559_", "_112745_", "_112746_",
          "_119931_", "_119932_", "_120137_", "_120138_", "_120139_", "_120140_",
          "_123439_", "_123440_", "_124090_", "_127575_", "_128381_", "_128382_",
          "_128384_", "_129889_", "_129891_", "_129892_", "_129893_", "rebuffer24708",
          "remap46408", "remap46409"]
reason = "late-drop count of release 1.1, as listed above"

# ----------------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------------
# Bounds from the ECO's run record: 1% of the top's logic cells added or
# resized, 0.1% removed, no cell of the start moved, 3% of its nets rerouted
[[goal]]
figure = "cells_added"
max    = 750

[[goal]]
figure = "cells_removed"
max    = 75

[[goal]]
figure = "cells_resized"
max    = 750

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4000
