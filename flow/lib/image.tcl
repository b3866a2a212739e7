# ============================================================================
# image.tcl : layout picture of a stage from its DEF
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl

read_platform_lefs
read_def $::env(STAGE_DIR)/$::env(DESIGN).def

set image_width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
  set image_width $::env(IMAGE_WIDTH)
}
# Supply straps are left out, so that cells and macros show
save_image -width $image_width -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(STAGE_DIR)/$::env(DESIGN).png
