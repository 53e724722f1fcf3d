# ==========================================================================
# place.tcl : rob_slice scan stitching, placement and repair
# ==========================================================================

source [file dirname [info script]]/../common/open_stage.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/spares.tcl

set density 0.60

# Placement for stitching
global_placement -skip_io -density $density

# Spare islands
# Five by three over the logic above the register files, and one in each
# space between them at mid height, so that every cell has an island within
# 25 um
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set macro_top 0.0
set macro_spans {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set macro_top [expr {max($macro_top, [$box yMax] / double($dbu))}]
  }
}
set targets [spare_grid $core_x0 $macro_top $core_x1 $core_y1 5 3]
set gap_start $core_x0
foreach span [concat [lsort -real -index 0 $macro_spans] [list [list $core_x1 $core_x1]]] {
  if {[lindex $span 0] - $gap_start > 4.0} {
    lappend targets [list [expr {($gap_start + [lindex $span 0]) / 2.0}] [expr {$macro_top / 2.0}]]
  }
  set gap_start [expr {max($gap_start, [lindex $span 1])}]
}
insert_spare_islands $targets {} $::env(BUILD)/spare_islands.txt

# Twelve chains on clk, through scan_in[11:0] and scan_out[11:0]
set chain_ports [dict create clk {0 1 2 3 4 5 6 7 8 9 10 11}]
stitch_scan_chains $chain_ports 400 $::env(BUILD)/scan_chains.txt

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_reports $::env(BUILD)/reports 3_place
