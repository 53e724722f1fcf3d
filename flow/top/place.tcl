# ==========================================================================
# place.tcl : rob_top scan stitching, placement and repair
# ==========================================================================

source [file dirname [info script]]/../common/open_stage.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl
source [file dirname [info script]]/../common/reports.tcl

set density 0.60

# Placement for stitching
global_placement -skip_io -density $density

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
