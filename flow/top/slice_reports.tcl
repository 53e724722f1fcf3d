# ==========================================================================
# slice_reports.tcl : rob_top clock at the slices and slice paths
# ==========================================================================

proc slice_instances {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == "rob_slice"} {
      lappend slices [$inst getName]
    }
  }
  return [lsort $slices]
}

# The register files' clock pins alone stand for the macros, since the
# slices' clock pins are reported apart
proc clock_sinks {} {
  set flops {}
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set inst [$pin instance]
    if {[[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} {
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
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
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

# Worst slack of paths into or out of the slices' signal pins
proc slice_path_slack {direction delay scene} {
  set pins {}
  foreach slice [slice_instances] {
    foreach pin [get_pins -of_objects [get_cells $slice] -filter "direction == $direction"] {
      if {![sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  set option [expr {$direction == "input" ? "-to" : "-from"}]
  set worst ""
  foreach path [find_timing_paths $option $pins -path_delay $delay -scene $scene -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each slice's clock pin against the top's flip-flops, the top's paths to
# and from the slices, and the full corner report
proc write_slice_clock_report {dir stage {setup_corner ss} {hold_corner ff}} {
  write_corner_reports $dir $stage $setup_corner $hold_corner
  set out [open $dir/${stage}_corners.rpt a]
  set lines {}
  lassign [clock_sinks] flops macros
  foreach scene [list $setup_corner $hold_corner] {
    set flop_mean [lindex [arrival_summary $flops $scene] 3]
    set arrivals {}
    foreach slice [slice_instances] {
      lappend arrivals [format "%s %.1f" $slice [clock_arrival $slice/clk $scene]]
    }
    lappend lines [format "slice clock pins at %s: %s ps, top flip-flops mean %.1f ps" \
      $scene [join $arrivals ", "] $flop_mean]
  }
  foreach {label direction} {"top to slice" input "slice to top" output} {
    set setup [slice_path_slack $direction max $setup_corner]
    set hold  [slice_path_slack $direction min $hold_corner]
    lappend lines [format "%s: setup at %s worst %.1f ps, hold at %s worst %.1f ps" \
      $label $setup_corner $setup $hold_corner $hold]
  }
  foreach line $lines {
    puts "$stage: $line"
    puts $out $line
  }
  close $out
}
