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

source [file dirname [info script]]/flat_design.tcl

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
