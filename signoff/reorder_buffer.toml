# ============================================================================
# reorder_buffer.toml : sign-off of the reorder buffer top level
# ============================================================================
include = ["signoff/reorder_buffer.limits.toml", "signoff/reorder_buffer.common.toml"]
design  = "design.json"

# Where the partition's views stand; an early run may point at other views
[vars]
channel_views = "build/stack_channel/final"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/reorder_buffer/synth/reorder_buffer.v"
def   = "build/reorder_buffer/final/reorder_buffer.def"
gds   = "build/reorder_buffer/final/reorder_buffer.gds"
