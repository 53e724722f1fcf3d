# ==========================================================================
# place.tcl : rob_slice scan stitching, placement and repair
# ==========================================================================

source [file dirname [info script]]/../common/open_stage.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl
source [file dirname [info script]]/../common/reports.tcl

set density 0.60

# Placement for stitching
global_placement -skip_io -density $density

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
