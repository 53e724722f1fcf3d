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
# of the neighbouring logic must cross.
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
insert_spare_islands $targets {{350.5 362.5} {310.5 322.5}} $::env(BUILD)/spare_islands.txt

# The slices hold chains 0 to 47, wired in the netlist. The top's own
# flip-flops take chains 48 to 67 on clk and chain 68 on ring_clk.
set chain_ports [dict create \
  clk      {48 49 50 51 52 53 54 55 56 57 58 59 60 61 62 63 64 65 66 67} \
  ring_clk {68}]
stitch_scan_chains $chain_ports 400 $::env(BUILD)/scan_chains.txt 1

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_reports $::env(BUILD)/reports 3_place

# Congestion of the spine
global_route -congestion_report_file $::env(BUILD)/reports/3_place_congestion.rpt -allow_congestion -verbose
