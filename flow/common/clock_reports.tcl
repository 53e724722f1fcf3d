# ==========================================================================
# clock_reports.tcl : slack by corner, clock arrival and slew
# ==========================================================================

# Mean of the early and late arrival of a rising clock at a pin, as the
# port budgets count it
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins of clk in two lists: flip-flops, then register files.
# Clock gates are no sinks and stay out.
proc clock_sinks {} {
  set block [ord::get_db_block]
  set flops {}
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set inst [$pin instance]
    if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend flops $pin
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend macros $pin
      }
    }
  }
  return [list $flops $macros]
}

proc arrival_summary {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival [get_full_name $pin] $scene]
    if {$time != ""} {
      lappend times $time
    }
  }
  if {$times == ""} {
    return {0 0 0 0}
  }
  set sum [tcl::mathop::+ {*}$times]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {$sum / [llength $times]}]]
}

# Worst and total negative slack of one check at one corner
proc corner_slack {delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -scene $scene -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    incr failing
  }
  return [list $worst $total $failing]
}

proc worst_pin_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Setup at the slow corner, hold at the fast one, and the clock at the
# registers and the register files at both
proc write_corner_reports {dir stage {setup_corner ss} {hold_corner ff}} {
  file mkdir $dir
  set path $dir/${stage}_corners.rpt
  set out [open $path w]

  lassign [corner_slack max $setup_corner] setup_worst setup_total setup_failing
  lassign [corner_slack min $hold_corner]  hold_worst hold_total hold_failing
  set lines [list \
    [format "setup at %s: worst %.1f ps, total %.1f ps, %d failing endpoints" \
      $setup_corner $setup_worst $setup_total $setup_failing] \
    [format "hold at %s: worst %.1f ps, total %.1f ps, %d failing endpoints" \
      $hold_corner $hold_worst $hold_total $hold_failing]]

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lassign [clock_sinks] flops macros
    foreach scene [list $setup_corner $hold_corner] {
      lassign [arrival_summary $flops $scene]  flop_count flop_min flop_max flop_mean
      lassign [arrival_summary $macros $scene] macro_count macro_min macro_max macro_mean
      lappend lines [format "clock at %s: %d flip-flops %.1f to %.1f ps (skew %.1f, mean %.1f), %d register file pins %.1f to %.1f ps (mean %.1f, %.1f ps ahead)" \
        $scene $flop_count $flop_min $flop_max [expr {$flop_max - $flop_min}] $flop_mean \
        $macro_count $macro_min $macro_max $macro_mean [expr {$flop_mean - $macro_mean}]]
    }
    lappend lines [format "clock slew, worst over corners: flip-flops %.1f ps, register files %.1f ps" \
      [worst_pin_slew $flops] [worst_pin_slew $macros]]
  }

  foreach line $lines {
    puts "$stage: $line"
    puts $out $line
  }
  close $out

  foreach scene [list $setup_corner $hold_corner] {
    report_clock_skew -scene $scene -digits 1 >> $path
    report_clock_skew -hold -scene $scene -digits 1 >> $path
  }
  report_checks -path_delay max -scene $setup_corner -group_path_count 5 -format end -digits 1 >> $path
  report_checks -path_delay min -scene $hold_corner -group_path_count 5 -format end -digits 1 >> $path
  report_checks -path_delay max -scene $setup_corner -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 >> $path
  report_checks -path_delay min -scene $hold_corner -fields {slew cap fanout} \
    -format full_clock_expanded -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_design_area >> $path

  write_gate_enable_report $dir $stage $setup_corner $hold_corner
}

# Slack of every clock gate's enable, setup at the slow corner and hold at
# the fast one, with the register files' port gates (revision B0) marked,
# in STAGE_gates.rpt. A level without register-file gates gets no report.
proc write_gate_enable_report {dir stage {setup_corner ss} {hold_corner ff}} {
  set block [ord::get_db_block]
  set gates {}
  set register_file_gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set kind gate
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated != "NULL"} {
      foreach load [$gated getITerms] {
        if {[$load isInputSignal] && [string match fakeregfile_* [[[$load getInst] getMaster] getName]]} {
          set kind regfile
        }
      }
    }
    if {$kind eq "regfile"} {
      incr register_file_gates
    }
    lappend gates [list [$inst getName] $kind]
  }
  if {$register_file_gates == 0} {
    return
  }

  set out [open $dir/${stage}_gates.rpt w]
  puts $out "# gate enable slack: kind, gate, setup at $setup_corner, hold at $hold_corner (ps)"
  set worst [dict create gate 1e9 regfile 1e9]
  foreach gate $gates {
    lassign $gate name kind
    set pin [get_pins $name/ENA]
    set slacks {}
    foreach {delay scene} [list max $setup_corner min $hold_corner] {
      set paths [find_timing_paths -to $pin -path_delay $delay -scene $scene -group_path_count 1]
      lappend slacks [expr {$paths == "" ? "untimed" : [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]}]
    }
    if {[string is double [lindex $slacks 0]]} {
      dict set worst $kind [expr {min([dict get $worst $kind], [lindex $slacks 0])}]
    }
    puts $out [format "%-8s %-56s %9s %9s" $kind $name {*}$slacks]
  }
  close $out
  puts [format "%s: gate enables, worst setup at %s: register-file port gates %.1f ps, other gates %.1f ps (%d gates)" \
    $stage $setup_corner [dict get $worst regfile] [dict get $worst gate] [llength $gates]]
}
