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
# The routed top of release 1.0. The late-drop registers are new, so they
# join the clock tree and their logic is new. The window drop merge's count
# takes new logic, and its output register heads the new stretch of scan
# chain. The cells listed last drove only the count's old logic and were
# removed with it.
[frozen]
start  = "build/reorder_buffer/final/reorder_buffer.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_release_arbiter.head_arrived*", "u_release_arbiter.passed_*",
          "u_release_arbiter.evt_late_drop*", "u_window_drops.arrived*",
          "u_window_drops.extra_arrived*", "u_window_drops.pending*", "u_window_drops.pulse",
          "_086973_", "_087661_", "_087662_", "_087664_", "_087665_", "_088403_",
          "_091009_", "_091010_", "_091123_", "_091124_", "_111381_", "_111382_",
          "_111383_", "_111557_", "_111558_", "_111559_", "_112745_", "_112746_",
          "_119931_", "_119932_", "_120137_", "_120138_", "_120139_", "_120140_",
          "_123439_", "_123440_", "_124090_", "_127575_", "_128381_", "_128382_",
          "_128384_", "_129889_", "_129891_", "_129892_", "_129893_", "rebuffer24708",
          "remap46408", "remap46409"]
reason = "late-drop count of release 1.1: new registers and their clock leaves, the merge's new count logic and scan link, and the dead gates of its old logic"
