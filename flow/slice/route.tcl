# ==========================================================================
# route.tcl : rob_slice routing, repair and fill
# ==========================================================================

source [file dirname [info script]]/../common/open_stage.tcl
source [file dirname [info script]]/../common/clock_reports.tcl
source [file dirname [info script]]/../common/route.tcl

set reports $::env(BUILD)/reports

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

set keep_outs [register_file_keep_outs]
cut_straps_under_north_pins

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# M7 and above belong to the top, which routes over the slice
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
write_corner_reports $reports 5_global_route

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
# Slew and load limits as well: with the spare flip-flops on the chains,
# a few scan links from flip-flops that also drive logic came out up to
# 110 ps over the slew limit, repaired by nothing after placement. At the
# top the same call added about 6,000 buffers for no limit and took 70 ps
# of setup, and the top meets its limits without it.
repair_design -slew_margin 10
# The 1 GHz grade keeps its setup slack for the slice's timing view (cts.tcl)
set route_setup_margin 5
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "g1000"} {
  set route_setup_margin 55
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
write_corner_reports $reports 5_global_route_repaired

# ASAP7's technology has no antenna rules, so this reports none
check_antennas -report_file $reports/5_route_antenna.rpt

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $reports/5_route_drc_first.rpt -verbose 1

# The extracted clock differs from its estimate by 10 to 20 ps, and the
# port budgets move with it, so hold is repaired again on extracted wires
# and the changed nets are routed once more.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC)
write_corner_reports $reports 5_route_extracted

global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# Some M5 straps run through the keep-outs, so they go before fill
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing
# to the wires over them
filler_placement $fill_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $reports/5_route_drc_filled.rpt
