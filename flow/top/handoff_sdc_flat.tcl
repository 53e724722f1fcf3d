# ==========================================================================
# handoff_sdc_flat.tcl : rob_top constraints resolved in flat timing
# ==========================================================================

source [file dirname [info script]]/../common/platform.tcl

proc fail {message} {
  puts "handoff_sdc_flat: FAIL $message"
  exit 1
}

# The reference register of the port delays is chosen among the registers
# of both levels here, and only at the loaded corner, so each session links
# the slices' own netlist and loads one corner alone.
source [file dirname [info script]]/../../scripts/flat_design.tcl

set report_path $::env(REPORT)
file delete -force $report_path

set ::clock_tree_built 1
read_sdc $::env(SDC)

# --------------------------------------------------------------------------
# Resolved constraints
# --------------------------------------------------------------------------

if {[info exists ::env(WRITTEN_SDC)]} {
  write_sdc $::env(WRITTEN_SDC)
}

source [file dirname [info script]]/sdc_report.tcl
