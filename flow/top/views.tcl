# ==========================================================================
# views.tcl : rob_top abstract and timing view at one corner
# ==========================================================================

source [file dirname [info script]]/../common/platform.tcl

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach view $::env(BLOCK_VIEWS) {
  read_liberty ${view}_${corner}.lib
}
read_db $::env(PREVIOUS_DB)

# The view is written without the driving cells of the constraints,
# because the model would count the driver into every arc.
set sdc_lines [view_sdc_lines $::env(SDC)]
set view_dir [file dirname $::env(VIEW)]
file mkdir $view_dir
set view_sdc $view_dir/rob_top_${corner}.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $sdc_lines "\n"]
close $sdc_file

# Routed wires and the built tree, then the constraints
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $view_sdc
write_timing_model -library_name rob_top_${corner} -cell_name rob_top $::env(VIEW)

# One abstract serves every corner
if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/rob_top.lef
}
