# ==========================================================================
# flat_timing.tcl : both levels timed flat at one corner
# ==========================================================================

# Exits 1 on any slack under zero, and on any net that its SPEF leaves
# without parasitics
source [file dirname [info script]]/../flow/common/platform.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# --------------------------------------------------------------------------
# Netlists and parasitics
# --------------------------------------------------------------------------

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(DESIGN)]} {
  fail "$::env(DESIGN) does not link"
}

read_spef $::env(TOP_SPEF)
set blocks 0
foreach {instance spef} $::env(BLOCK_SPEFS) {
  if {[get_cells -quiet $instance] == ""} {
    fail "no instance $instance"
  }
  read_spef -path $instance $spef
  incr blocks
}

# Drivers of nets without loads, such as unused register file outputs,
# need no parasitics and are left out of the count
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "no count of unannotated drivers"
}
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name == "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin == "" ? "" : [get_nets -quiet -of_objects $pin]}]
  set loads 0
  if {$net != ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
set annotation_line [format "%d drivers unannotated, %d of them without loads, %d partly annotated" \
  $listed $unloaded $partial]
puts "flat_timing: $annotation_line"
if {[llength $missing] > 0 || $partial > 0} {
  fail "[llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

set result 0
set lines {}
foreach {check delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  lappend lines [format "%-6s %-3s %-5s  WNS %8.1f ps  TNS %10.1f ps" $mode $corner $check $worst $total]
  if {$worst < 0} {
    set result 1
  }
}

set out [open $::env(REPORT) w]
foreach line $lines {
  puts "flat_timing: $line"
  puts $out $line
}
puts $out "$blocks block copies annotated with -path"
puts $out $annotation_line
close $out
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $::env(REPORT)
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $::env(REPORT)
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(REPORT)

if {$result} {
  fail "negative slack in $mode at $corner"
}
puts "flat_timing: $mode at $corner passed"
