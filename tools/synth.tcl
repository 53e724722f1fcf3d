# ==========================================================================
# synth.tcl : gatesyn synthesis of one Rodingite-ROB level
# ==========================================================================

# gatesyn tools/synth.tcl TOP MODE_SDC OUT_DIR THREADS [BLACK_BOX]
lassign $argv top mode_sdc out_dir threads black_box

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# RVT comes first, so that flip-flops and clock buffers are RVT and the time
# unit is ps. The register files' Liberty is in ns and comes last.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

# Cells barred
# Flip-flops without a scan twin are barred, because scan insertion swaps
# every DFFHQN for SDFH. Scan cells and clock gates come only from the RTL
# and from scan insertion, and the weakest sizes are barred as in the platform.
set_dont_use [list *DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set sources [list rtl/rob_pkg.sv {*}[lsort [glob rtl/lib/*.sv]] {*}[lsort [glob rtl/slice/*.sv]]]
if {$top eq "rob_top"} {
  lappend sources {*}[lsort [glob rtl/top/*.sv]]
}
# A revision built from its own RTL names every file
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set sources $::env(RTL_FILES)
}
# A probe change's copies of RTL files stand in for the files of the same name
if {[info exists ::env(RTL_OVERLAY)] && $::env(RTL_OVERLAY) ne ""} {
  set sources [lmap source $sources {
    set copy [file join $::env(RTL_OVERLAY) [file tail $source]]
    expr {[file exists $copy] ? $copy : $source}
  }]
}
if {$black_box ne ""} {
  read_rtl -top $top -blackbox $black_box $sources
} else {
  read_rtl -top $top $sources
}

# Registers stay one for one with the RTL
# Constant, equal and complementary registers would otherwise be joined or
# dropped, which the register-by-register proofs against the RTL can't follow.
set_reset_inputs [dict get {rob_slice rst_n rob_top {rst_n ring_rst_n}} $top]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every register file stays, also one that nothing reads yet, since the
# floorplan places each of them.
set_design_rules -keep_macros

set_thread_count $threads

# Constraints
read_sdc -read_dir /opt/signoff $mode_sdc

# Instantiated clock gates
# A gate whose enable is constant would be removed without dont_touch.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

# Instantiated tie cells carry a constant that a metal-only change swaps
set tie_cells [get_cells -hierarchical -filter "ref_name =~ TIE*_ASAP7_75t_R"]
if {[llength $tie_cells] > 0} {
  set_dont_touch $tie_cells
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

report_results                         > $out_dir/results.rpt
report_cell_usage -flat                > $out_dir/cell_usage.rpt
report_checks -path_count 20           > $out_dir/checks.rpt
report_check_types -violators          > $out_dir/check_types.rpt

# Vt mix and flip-flops
set counts [dict create RVT 0 LVT 0 SLVT 0 other 0 flops 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -regexp -- $master {
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default          { dict incr counts other }
  }
  if {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr counts flops
  }
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  }
}
set total [llength [get_cells *]]
set summary [open $out_dir/vt_mix.rpt w]
set line [format "%-10s cells %6d" $top $total]
puts $summary [format "%-8s %8d" cells $total]
foreach key {RVT LVT SLVT other flops macros} {
  set share [expr {100.0 * [dict get $counts $key] / $total}]
  puts $summary [format "%-8s %8d %6.1f%%" $key [dict get $counts $key] $share]
  append line [format "  %s %d (%.1f%%)" $key [dict get $counts $key] $share]
}
close $summary
set summary [open $out_dir/counts.txt w]
puts $summary $line
close $summary

# --------------------------------------------------------------------------
# Constraints used
# --------------------------------------------------------------------------

# The mode file sources the common file beside it, so the copy inlines it.
proc inline_sdc {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set result ""
  foreach line [split $text \n] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
      append result [inline_sdc [file join [file dirname $path] $name]]
    } else {
      append result $line \n
    }
  }
  return $result
}
set channel [open $out_dir/$top.sdc w]
puts -nonewline $channel [inline_sdc $mode_sdc]
close $channel

# --------------------------------------------------------------------------
# Threshold mix
# --------------------------------------------------------------------------

# SLVT budget
set slvt_limit 25.0
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_share > $slvt_limit} {
  puts stderr [format "ERROR: SLVT cells are %.1f%% of all, over the limit of %.0f%%" $slvt_share $slvt_limit]
  exit 1
}
