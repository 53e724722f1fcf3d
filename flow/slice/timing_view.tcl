# ==========================================================================
# timing_view.tcl : rob_slice timing view at one corner
# ==========================================================================

source [file dirname [info script]]/../common/platform.tcl

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $::env(PREVIOUS_DB)

# The view is written without the driving cells of the constraints,
# because the model would count the driver into every arc.
set sdc_lines [view_sdc_lines $::env(SDC)]
set view_sdc $::env(BUILD)/views/rob_slice_${corner}.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $sdc_lines "\n"]
close $sdc_file

# A routed slice is timed on extracted wires with its clock propagated,
# and the port budgets follow that clock, so the constraints come last
set ::clock_tree_built 0
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
if {$::clock_tree_built} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  read_sdc $view_sdc
} else {
  read_sdc $view_sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name rob_slice_${corner} -cell_name rob_slice $::env(VIEW)
