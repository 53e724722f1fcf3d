# ==========================================================================
# reports.tcl : setup timing and utilization reports
# ==========================================================================

# Worst and total negative slack, by path group too, and the ten worst
# paths of each group at the loaded corner
proc write_timing_reports {dir stage} {
  file mkdir $dir
  set path $dir/${stage}_timing.rpt
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set out [open $path w]
  puts $out [format "worst slack %.1f ps" $worst]
  puts $out [format "total negative slack %.1f ps" $total]
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $stage $worst $total]

  # Failing endpoints by path group
  foreach group [sta::path_group_names] {
    set ends [find_timing_paths -path_group [list $group] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set group_worst 0.0
    set group_total 0.0
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      set group_total [expr {$group_total + $slack}]
      set group_worst [expr {min($group_worst, $slack)}]
    }
    puts $out [format "group %-12s failing endpoints %6d  worst %8.1f ps  total %12.1f ps" \
      "'$group'" [llength $ends] $group_worst $group_total]
  }
  close $out
  report_worst_slack -max -digits 1 >> $path
  report_tns -digits 1 >> $path
  report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $path
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_design_area >> $path
}
