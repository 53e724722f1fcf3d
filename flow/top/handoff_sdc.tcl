# ==========================================================================
# handoff_sdc.tcl : rob_top constraints resolved at one corner
# ==========================================================================

source [file dirname [info script]]/../common/platform.tcl

# The constraints choose their reference register from the clock arrival
# at the loaded corners, so each session loads one corner alone and the
# written file holds that corner's choice.
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach view $::env(BLOCK_VIEWS) {
  read_liberty ${view}_${corner}.lib
}
read_db $::env(PREVIOUS_DB)
read_spef $::env(SPEF)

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
