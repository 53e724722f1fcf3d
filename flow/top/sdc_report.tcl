# ==========================================================================
# sdc_report.tcl : slack figures for comparing two constraint files
# ==========================================================================

# The caller has read the constraints and names the report in report_path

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
