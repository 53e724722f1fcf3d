# ==========================================================================
# path_report.tcl : rob_slice's named paths at SS, on one stage's database
# ==========================================================================

# The chain walk's loop, the find-first paths, the free list and the gate
# enables, each by its worst setup path at SS: on placement and global
# route estimates before the tree is built (CLOCK_TREE_BUILT unset), on
# extracted wires after it. Written to REPORT.

source [file dirname [info script]]/../common/platform.tcl

foreach lib [corner_libraries ss] {
  read_liberty $lib
}
read_db $::env(PREVIOUS_DB)

set ::clock_tree_built 0
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
if {$::clock_tree_built} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  read_sdc $::env(SDC)
} else {
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

set out [open $::env(REPORT) w]
puts $out "# worst setup path at ss by group: group, slack (ps), start, end"

# A group with no path is an error: the names below must match the netlist
proc report_group {out label from to} {
  set args {}
  if {$from ne ""} {
    lappend args -from $from
  }
  if {$to ne ""} {
    lappend args -to $to
  }
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "path report: no path for $label"
  }
  set path [lindex $paths 0]
  puts $out [format "%-34s %8.1f  %s  %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set head_d    [get_pins -hierarchical u_entry_state.head*/D]
set select_d  [get_pins -hierarchical u_pick.picked_select*/D]
report_group $out "chain walk loop" [get_pins -hierarchical picked_entry_q*/CLK] $head_d
report_group $out "head, any start" "" $head_d
report_group $out "find-first into the pick's select" "" $select_d
report_group $out "find-first into the pick's masks" "" [get_pins -hierarchical u_pick.mask_*/D]
report_group $out "free list" "" [get_pins -hierarchical u_free.free_entry*/D]
report_group $out "state-group gate enables" "" [get_pins -hierarchical u_*_state.g_group*u_icg/ENA]
report_group $out "register-file port gate enables" "" [get_pins -hierarchical {*u_rd_gate.u_icg/ENA *u_wr_gate.u_icg/ENA}]
report_group $out "whole slice" "" ""
close $out
