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

# --------------------------------------------------------------------------
# Timing figures
# --------------------------------------------------------------------------

proc report_section {title} {
  set report [open $::report_path a]
  puts $report "== $title"
  close $report
}

# Unconstrained slack is printed as inf
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return inf
  }
  return [format %.3f $value]
}

# Time once ahead of the report, so that the timer's messages go to the log
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

report_section "worst slack and TNS"
report_worst_slack -max -digits 3 >> $report_path
report_worst_slack -min -digits 3 >> $report_path
report_tns -max -digits 3 >> $report_path
report_tns -min -digits 3 >> $report_path

report_section "setup by group"
report_check_types -max_delay -digits 3 >> $report_path
report_section "hold by group"
report_check_types -min_delay -digits 3 >> $report_path

report_section "unconstrained endpoints"
check_setup -verbose -unconstrained_endpoints >> $report_path

# Each port and endpoint, so that a constraint on one pin alone is seen
report_section "ports"
set report [open $report_path a]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $report [format "%s %s %s" [get_full_name $port] \
    [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
}
puts $report "== endpoints"
set endpoint_lines {}
foreach pin [sta::endpoints] {
  lappend endpoint_lines [format "%s %s %s" [get_full_name $pin] \
    [slack_text [sta::endpoint_slack $pin "" max]] [slack_text [sta::endpoint_slack $pin "" min]]]
}
puts $report [join [lsort $endpoint_lines] "\n"]
close $report
