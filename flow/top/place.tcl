# ==========================================================================
# place.tcl : rob_top scan stitching, placement and repair
# ==========================================================================

source [file dirname [info script]]/../common/open_stage.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/spares.tcl

set density 0.60

# Placement for stitching
global_placement -skip_io -density $density

# Spare islands
# Twenty along the middle of the spine, and two in each space beside and
# between the slices. None stands within 6 um of the spine's busiest cuts
# (356.5 um in the base, 316.5 um in the 1 GHz grade), which the changes
# of the neighbouring logic must cross. Revision B0 drops these windows
# (SPARE_CUT_WINDOWS=0), since an island's own wiring is local and the
# windows forced a change at a cut to cross it.
set cut_windows {{350.5 362.5} {310.5 322.5}}
if {[info exists ::env(SPARE_CUT_WINDOWS)] && $::env(SPARE_CUT_WINDOWS) == 0} {
  set cut_windows {}
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set slice_top 0.0
set slice_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "rob_slice"} {
    set box [$inst getBBox]
    lappend slice_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set slice_top [expr {max($slice_top, [$box yMax] / double($dbu))}]
  }
}
set targets [spare_grid $core_x0 $slice_top $core_x1 $core_y1 20 1]
set gap_start $core_x0
foreach span [concat [lsort -real -index 0 $slice_spans] [list [list $core_x1 $core_x1]]] {
  if {[lindex $span 0] - $gap_start > 4.0} {
    foreach share {0.25 0.75} {
      lappend targets [list [expr {($gap_start + [lindex $span 0]) / 2.0}] [expr {$slice_top * $share}]]
    }
  }
  set gap_start [expr {max($gap_start, [lindex $span 1])}]
}
insert_spare_islands $targets $cut_windows $::env(BUILD)/spare_islands.txt

# The slices hold chains 0 to 47, wired in the netlist. The top's own
# flip-flops take the chains from 48 on, the last one on ring_clk and the
# others on clk (48 to 69 and 70).
set last_chain -1
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set last_chain [expr {max($last_chain, $index)}]
  }
}
set clk_chains {}
for {set chain 48} {$chain < $last_chain} {incr chain} {
  lappend clk_chains $chain
}
set chain_ports [dict create clk $clk_chains ring_clk [list $last_chain]]
stitch_scan_chains $chain_ports 400 $::env(BUILD)/scan_chains.txt 1

# The revision byte's tie cells (revision B0) each drive their own bit, so
# that a metal-only change can move one bit's wire; repair would merge
# equal ones into one
foreach inst [$block getInsts] {
  if {[string match u_ring_node.u_revision.* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] != "NULL"} {
        [$term getNet] setDoNotTouch 1
      }
    }
  }
}

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design
detailed_placement

# The revision byte's tie cells (revision B0) stand side by side at the
# middle of the ring node's cells, so that a metal-only change of ID finds
# all eight in one place
set revision_ties {}
set node_x 0.0
set node_y 0.0
set node_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_ring_node.u_revision.* $name] && [string match TIE* [[$inst getMaster] getName]]} {
    lappend revision_ties $inst
  } elseif {[string match u_ring_node.* $name]} {
    lassign [$inst getLocation] x y
    set node_x [expr {$node_x + $x}]
    set node_y [expr {$node_y + $y}]
    incr node_cells
  }
}
if {[llength $revision_ties] > 0} {
  set x [expr {round($node_x / $node_cells)}]
  set y [expr {round($node_y / $node_cells)}]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_ties] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  detailed_placement
  puts "place: [llength $revision_ties] revision tie cells placed at the ring node's middle"
}
check_placement -verbose

estimate_parasitics -placement
write_timing_reports $::env(BUILD)/reports 3_place

# Congestion of the spine
global_route -congestion_report_file $::env(BUILD)/reports/3_place_congestion.rpt -allow_congestion -verbose
