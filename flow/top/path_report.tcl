# ==========================================================================
# path_report.tcl : rob_top worst paths and hold buffers by class
# ==========================================================================

# Kind of pin that a path starts or ends at
proc pin_class {block name} {
  if {[get_ports -quiet $name] != ""} {
    return port
  }
  set inst [$block findInst [file dirname $name]]
  if {$inst == "NULL"} {
    return other
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return slice
  }
  if {[string match fakeregfile_* [$master getName]]} {
    return regfile
  }
  if {[file tail $name] == "SI"} {
    return scan
  }
  return flop
}

proc pin_location {block name} {
  set inst [$block findInst [file dirname $name]]
  if {$inst == "NULL"} {
    set bterm [$block findBTerm $name]
    if {$bterm == "NULL"} {
      return {0 0}
    }
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One line a path: slack, classes, span and the two ends, worst first
proc write_path_lines {out block paths {count 10}} {
  set dbu [$block getDefUnits]
  set sorted [lsort -real -command {apply {{a b} {
    expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}}}} $paths]
  foreach path [lrange $sorted 0 [expr {$count - 1}]] {
    set start [get_full_name [$path startpoint]]
    set end   [get_full_name [$path endpoint]]
    lassign [pin_location $block $start] x0 y0
    lassign [pin_location $block $end] x1 y1
    set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    puts $out [format "  %7.1f ps  %-7s -> %-7s  %6.1f um  %s -> %s" \
      [sta::time_sta_ui [$path slack]] [pin_class $block $start] [pin_class $block $end] \
      $span $start $end]
  }
}

# Hold buffers of one chain, counted against the worst hold path through
# the chain's first buffer
proc write_hold_classes {out block corner} {
  set counts [dict create]
  set areas  [dict create]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set driver ""
    foreach term [[[$inst findITerm A] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver != "" && [string match hold* [$driver getName]]} {
      continue
    }

    set chain {}
    set front [list $inst]
    while {$front != ""} {
      set next {}
      foreach buffer $front {
        lappend chain $buffer
        foreach term [[[$buffer findITerm Y] getNet] getITerms] {
          if {[$term isInputSignal] && [string match hold* [[$term getInst] getName]]} {
            lappend next [$term getInst]
          }
        }
      }
      set front $next
    }

    set paths [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min \
      -corner $corner -group_path_count 1]
    set key "unconstrained"
    if {$paths != ""} {
      set path [lindex $paths 0]
      set key "[pin_class $block [get_full_name [$path startpoint]]] -> [pin_class $block [get_full_name [$path endpoint]]]"
      set clock [$path endpoint_clock]
      if {[string match "_*" $clock]} {
        set clock [get_name $clock]
      }
      if {$clock != "clk"} {
        set key "$key ($clock)"
      }
    }
    set area 0.0
    foreach buffer $chain {
      set master [$buffer getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    dict incr counts $key [llength $chain]
    if {![dict exists $areas $key]} {
      dict set areas $key 0.0
    }
    dict set areas $key [expr {[dict get $areas $key] + $area}]
  }

  set total 0
  set total_area 0.0
  foreach key [lsort [dict keys $counts]] {
    puts $out [format "  %-28s %6d buffers %9.2f um2" $key [dict get $counts $key] [dict get $areas $key]]
    incr total [dict get $counts $key]
    set total_area [expr {$total_area + [dict get $areas $key]}]
  }
  puts $out [format "  %-28s %6d buffers %9.2f um2" total $total $total_area]
}

proc write_path_report {path eco_sdc} {
  set block [ord::get_db_block]
  set out [open $path w]

  puts $out "Ten worst setup paths at ss (slack, start and end class, span, ends)"
  write_path_lines $out $block [find_timing_paths -path_delay max -corner ss \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  puts $out "\nTen worst hold paths at ff"
  write_path_lines $out $block [find_timing_paths -path_delay min -corner ff \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  puts $out "\nHold buffers by the class of their worst path at ff"
  write_hold_classes $out $block ff

  # Translation and DMA ports with the ECO revision's budgets. A speed
  # grade that has no ECO revision passes no file.
  if {$eco_sdc eq ""} {
    puts $out "\nNo ECO revision at this grade: its port budgets are not timed"
    close $out
    return
  }
  read_sdc $eco_sdc
  puts $out "\nTranslation and DMA ports at ss with the ECO revision's budgets"
  foreach {label direction ports} {
    "translation inputs"  -from {xlt_req_ready xlt_rsp_valid xlt_rsp_data*}
    "translation outputs" -to   {xlt_req_valid xlt_req_data* xlt_rsp_ready}
    "DMA input"           -from {dma_ready}
    "DMA outputs"         -to   {dma_valid dma_data*}
  } {
    set paths [find_timing_paths $direction [get_ports $ports] -path_delay max -corner ss \
      -group_path_count 1 -sort_by_slack]
    if {$paths == ""} {
      error "path_report: no path $direction $ports"
    }
    puts $out [format "  %-20s worst slack %7.1f ps" $label [sta::time_sta_ui [[lindex $paths 0] slack]]]
    write_path_lines $out $block $paths
  }
  close $out
}
