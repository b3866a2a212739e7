# ============================================================================
# floorplan.tcl : stack channel outline, macros, pins and taps
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(LEVEL_DIR)/setup.tcl

read_platform_lefs
read_corner SS
read_verilog $::env(DESIGN_DIR)/synth/$::env(DESIGN).v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------------------
# Outline from the synthesized area
# ---------------------------------------------------------------------------
# The core is as wide as the top's pitch asks, and at least as wide as the
# macro row with a tapped channel on each macro's pin side. The last
# macro ends flush with the east edge of the core, on the strap grid.
set figures [measure_netlist_area]
set needed [expr {([dict get $figures cells_um2] + [dict get $figures macros_um2]) / $core_utilization}]
set macros [lsort -command compare_inst_names [find_macros]]
set count [llength $macros]
set macro_width [dbu_to_um [[[lindex $macros 0] getMaster] getWidth]]
set spacing_min [snap_up [expr {$macro_channel_min + 2 * $macro_halo + $macro_width}] $strap_pitch]
set row_width [expr {$macro_channel_min + $macro_halo + ($count - 1) * $spacing_min + $macro_width}]
set core_width [expr {max($core_width_target, $row_width)}]
set core_width [snap_up [expr {$macro_x_phase + $macro_width + \
  $strap_pitch * ceil(($core_width - $macro_x_phase - $macro_width) / $strap_pitch)}] $site_width]
set die_width   [expr {$core_width + 2 * $core_margin}]

# The outline is held within the die area of the specification, so logic
# added since it was fixed raises the starting utilization instead
set core_height [snap_up [expr {$needed / $core_width}] $row_height]
set height_max  [expr {$row_height * floor(($target_die_area_max / $die_width - 2 * $core_margin_y) / $row_height + 1e-6)}]
if {$core_height > $height_max} {
  puts [format "outline: core height %.3f um held to %.3f um by the die area" $core_height $height_max]
  set core_height $height_max
}
set die_height  [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin_y \
    [expr {$core_margin + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
platform_settings

# ---------------------------------------------------------------------------
# Return port band depth
# ---------------------------------------------------------------------------
# Sized at the area of the scan twins, which replace the flops next
set return_registers [registers_fed_by_ports [get_ports $return_port_inputs]]
set return_band_height [expr {max($return_band_min, [snap_up \
  [expr {[scan_area_um2 $return_registers] / ($core_width * $return_band_density)}] $row_height])}]

# ---------------------------------------------------------------------------
# Elastic buffer macros in a row north of the return port band
# ---------------------------------------------------------------------------
# Each macro has its own channel on its pin side. Macros go on the M5 strap
# grid in x and on the M4 track grid in y, so that their pins are on track.
# They are spaced from the east edge, and the west channel takes the rest.
set spacing [expr {$strap_pitch * floor(($core_width - $macro_channel_min - $macro_halo - $macro_width) \
  / (($count - 1) * $strap_pitch))}]
set last_x [expr {$core_margin + $macro_x_phase + \
  $strap_pitch * floor(($core_width - $macro_width - $macro_x_phase) / $strap_pitch)}]
set macro_y [snap_up [expr {$core_margin_y + $return_band_height + $macro_band_gap}] $macro_y_grid]
set index 0
foreach macro $macros {
  set x [expr {$last_x - ($count - 1 - $index) * $spacing}]
  place_macro -macro_name [$macro getName] -location [list $x $macro_y] \
    -orientation $macro_orientation -exact
  $macro setPlacementStatus FIRM
  incr index
}
set macro_top [expr {$macro_y + [dbu_to_um [[[lindex $macros 0] getMaster] getHeight]]}]

# ---------------------------------------------------------------------------
# Pins: stack port south, cell bus and the rest north
# ---------------------------------------------------------------------------
# The stack port takes the middle half of the south edge, around its clock.
set south [port_names [get_ports [dict get $pin_sides south]]]
set north {}
foreach port [port_names [get_ports *]] {
  if {$port ni $south} {
    lappend north $port
  }
}
#
# The pins keep the positions of release 1.0's partition (pins.tcl), since
# the top's placement and bus routes were closed against them. A pin placed
# afresh follows the partition's netlist and scatters the cell bus.
source $::env(LEVEL_DIR)/pins.tcl
set table_pins [lsort [lmap row $pin_table {lindex $row 0}]]
set design_pins [lsort [concat $south $north]]
if {$table_pins ne $design_pins} {
  error "pins: pins.tcl lists [llength $table_pins] pins, the design has [llength $design_pins]"
}
foreach row $pin_table {
  lassign $row pin layer x edge
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
}

# ---------------------------------------------------------------------------
# Register bands
# ---------------------------------------------------------------------------
# Return port registers take a band along the south edge. The cell bus
# output registers, the staging registers and the multiplexers between them
# take a band under the north pins. Bands are closed to other cells, so the
# multiplexers go inside too, or they would crowd the band's lower edge.
make_band return_band $return_registers \
  [list $core_margin $core_margin_y [expr {$core_margin + $core_width}] \
    [expr {$core_margin_y + $return_band_height}]]

set bus_registers [registers_driving_ports [get_ports $cell_bus_outputs]]
set staging_cells [concat $bus_registers \
  [registers_in_fanin [register_data_nets $bus_registers] $staging_depth -logic]]
set staging_height [snap_up [expr {[scan_area_um2 $staging_cells] / ($core_width * $staging_density)}] \
  $row_height]
set staging_bottom [expr {$core_margin_y + $core_height - $staging_height}]
puts [format "staging band: %.1f um2, %.2f um deep, macros end at %.2f" [scan_area_um2 $staging_cells] $staging_height $macro_top]
if {$staging_bottom < $macro_top + $macro_halo} {
  error "staging band reaches down to the macros"
}
make_band staging_band $staging_cells \
  [list $core_margin $staging_bottom [expr {$core_margin + $core_width}] \
    [expr {$core_margin_y + $core_height}]]

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_utilization $::env(STAGE_DIR)/utilization.rpt
save_stage
