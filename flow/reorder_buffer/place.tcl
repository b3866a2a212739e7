# ============================================================================
# place.tcl : top placement, scan stitching and repair
# ============================================================================

source $::env(FLOW_LIB)/platform.tcl
source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/utilization.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(LEVEL_DIR)/setup.tcl

load_stage scan

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every port that switches gets a buffer at its pin, as sign-off asks. On
# a stack port the buffer sits in the rows under the partition pin.
# SLVT is kept for setup repair alone, since the specification caps its share.
set_dont_use *_SL
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The egress port's buffers stand in the rows under their pins and stay
# there. Left to the placer, they went a median 33 um and up to 238 um from
# their pins, and the wire from buffer to pin took up to 110 ps of the
# output budget (a run of release 1.3). Each buffer takes the free sites
# nearest its pin, in the top row first and then the rows below it.
set block [ord::get_db_block]
set row_step [um_to_dbu $row_height]
set site_step [um_to_dbu $site_width]
set core_top [[$block getCoreArea] yMax]
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$box yMax] > $core_top - $egress_buffer_rows * $row_step} {
    for {set row 0} {$row < $egress_buffer_rows} {incr row} {
      set row_y0 [expr {$core_top - ($row + 1) * $row_step}]
      if {[$box yMin] < $row_y0 + $row_step && [$box yMax] > $row_y0} {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set row_orient [dict create]
foreach block_row [$block getRows] {
  dict set row_orient [[$block_row getBBox] yMin] [$block_row getOrient]
}
proc site_free {taken row x0 x1} {
  if {![dict exists $taken $row]} {
    return 1
  }
  foreach span [dict get $taken $row] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match $egress_buffer_ports [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$bterm getBBox]
    lappend port_buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }
}
foreach item [lsort -integer -index 0 $port_buffers] {
  lassign $item pin_x inst
  set width [[$inst getMaster] getWidth]
  set placed 0
  for {set row 0} {$row < $egress_buffer_rows && !$placed} {incr row} {
    set y [expr {$core_top - ($row + 1) * $row_step}]
    set centre [expr {($pin_x - $width / 2) / $site_step * $site_step}]
    for {set step 0} {$step < 200 && !$placed} {incr step} {
      foreach x [list [expr {$centre + $step * $site_step}] [expr {$centre - $step * $site_step}]] {
        if {[site_free $taken $row $x [expr {$x + $width}]]} {
          $inst setOrient [dict get $row_orient $y]
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          set_dont_touch [get_cells [$inst getName]]
          dict lappend taken $row [list $x [expr {$x + $width}]]
          set placed 1
          break
        }
      }
    }
  }
  if {!$placed} {
    error "egress port buffer [$inst getName] found no free site under its pin"
  }
}
puts "port buffers: [llength $port_buffers] egress buffers under their pins"

# ---------------------------------------------------------------------------
# Scan chains from a first placement
# ---------------------------------------------------------------------------
# Each chain follows the clock gates, because every step of a chain between
# a gated and a free-running branch of the tree needs hold buffers on its
# shift path. Ordered by place alone, the chains took 15,670 hold buffers
# after the tree and 8,783 more after global routing (a run of release 1.3).
global_placement -density $place_density -random_seed $place_seed
stitch_scan_chains $scan_chains scan_in scan_out $sync_first_stage $scan_band_um order_by_clock_net

# The top's chain outputs were tied low when the port buffers went in, so
# each gets its own buffer now, apart from the last flop's functional load.
set block [ord::get_db_block]
foreach {index clock} $scan_chains {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set flop_net [$bterm getNet]
  set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
  $bterm disconnect
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] \
    "scan_out_${index}_buffer"]
  [$buffer findITerm A] connect $flop_net
  [$buffer findITerm Y] connect $port_net
  set driver [[net_driver $flop_net] getInst]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
}

# The chain inputs were unconnected when the port buffers went in, so each
# gets its own buffer now, ahead of the first flop of its chain. Without
# it, hold repair, which keeps off the port nets below, could not pad the
# path from the pin to that flop.
foreach {index clock} $scan_chains {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set flop_net [$bterm getNet]
  set port_net [odb::dbNet_create $block "scan_in_${index}_port"]
  $bterm disconnect
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] \
    "scan_in_${index}_buffer"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $flop_net
  foreach iterm [$flop_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      break
    }
  }
  $buffer setPlacementStatus PLACED
}
global_connect

# Each port keeps the buffer at its pin. Repair took some of them out and
# drove ports from its own cells, and one input (egress_ready) then met
# logic with no buffer (run top-12). Repair may change what lies behind a
# port buffer, not the net to the pin. Clock ports and the scan enable,
# whose trees are built on those nets, are left out.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in [concat $north_clock hclk $stack_clock_ports $scan_enable_port]} {
    continue
  }
  $net setDoNotTouch 1
  incr port_nets
}
puts "port nets held: $port_nets"

# ---------------------------------------------------------------------------
# Timing-driven placement with the chains in
# ---------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed

# ---------------------------------------------------------------------------
# Design repair
# ---------------------------------------------------------------------------
# The scan enable is held by case analysis in the functional mode, and
# plain repair leaves such a net with all its loads. The hook builds its tree.
estimate_parasitics -placement
repair_design
run_hook scan_enable_tree
detailed_placement

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
unset_dont_use *_SL
bar_cells
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
run_hook place_report
save_stage
