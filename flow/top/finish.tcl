# ==========================================================================
# finish.tcl : rob_top final database, netlist and timing
# ==========================================================================

source [file dirname [info script]]/open_stage.tcl
source [file dirname [info script]]/../common/clock_reports.tcl
source [file dirname [info script]]/slice_reports.tcl

set build   $::env(BUILD)
set reports $build/reports

# The final views are written ahead of extraction, which drops the
# router's patches from the database
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

# --------------------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# The port budgets follow the extracted clock
read_sdc $::env(SDC)
write_slice_clock_report $reports 6_final
report_clock_min_period -scale_port_delays >> $reports/6_final_corners.rpt

# --------------------------------------------------------------------------
# Worst paths, hold buffers, and the ECO revision's port budgets
# --------------------------------------------------------------------------

source [file dirname [info script]]/path_report.tcl
# A speed grade has no ECO revision
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  write_path_report $reports/6_final_paths.rpt ""
} else {
  write_path_report $reports/6_final_paths.rpt [file join [file dirname $::env(SDC)] rob_top_eco.sdc]
}
