# ==========================================================================
# metal_finish.tcl : database, netlist, timing and report of a change
# ==========================================================================

# The database is rebuilt from the spliced DEF
if {[info exists ::env(BLOCK_VIEWS)]} {
  source [file dirname [info script]]/../top/open_stage.tcl
} else {
  source [file dirname [info script]]/open_stage.tcl
}
source [file dirname [info script]]/clock_reports.tcl

set build   $::env(BUILD)
set reports $build/reports

# The views are written ahead of extraction, which drops the router's
# patches from the database
write_db      $build/final.odb
write_verilog $build/final.v

# --------------------------------------------------------------------------
# Checks of the wiring
# --------------------------------------------------------------------------

drt::check_drc -output_file $reports/metal_change_drc.rpt
set wiring_faults [check_wiring -verbose]

# --------------------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC)
write_corner_reports $reports 6_final

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

proc first_figures {path} {
  set lines [read_lines $path]
  regexp {setup at ss: worst (\S+) ps} [lindex $lines 0] -> setup
  regexp {hold at ff: worst (\S+) ps} [lindex $lines 1] -> hold
  return [list $setup $hold]
}

set report [open $reports/metal_change.rpt w]
puts $report "Metal-only change of $::env(DESIGN)"
puts $report ""

lassign [first_figures $::env(BASE_REPORT)] before_setup before_hold
lassign [first_figures $reports/6_final_corners.rpt] after_setup after_hold
puts $report [format "%-8s %14s %14s" "timing" "setup at ss" "hold at ff"]
puts $report [format "%-8s %11.1f ps %11.1f ps" before $before_setup $before_hold]
puts $report [format "%-8s %11.1f ps %11.1f ps" after $after_setup $after_hold]
puts $report ""

set cells [read_lines $reports/metal_change_cells.txt]
puts $report "cells rewired: [llength $cells]"
foreach line $cells {
  puts $report $line
}
puts $report ""

# Spares by kind and island, from the map
set spares [read_lines $build/spares_used.txt]
set kinds [dict create]
set islands [dict create]
foreach line $spares {
  if {[regexp {^spare_i(\d+)_([a-z0-9]+)_\d+} [lindex $line 0] -> island kind]} {
    dict incr kinds $kind
    dict lappend islands i$island $kind
  }
}
puts $report "spares used: [llength $spares]"
foreach kind [lsort [dict keys $kinds]] {
  puts $report [format "  %-6s %4d" $kind [dict get $kinds $kind]]
}
foreach island [lsort [dict keys $islands]] {
  puts $report [format "  %-4s %s" $island [join [lsort [dict get $islands $island]] " "]]
}
puts $report ""

# Drivers of the existing nets that the change loads, whose paths pay for
# the new loads even where the level's worst path does not
set block [ord::get_db_block]
set slack_before [dict create]
foreach line [read_lines $build/copy_slack.txt] {
  dict set slack_before "[lindex $line 0]/[lindex $line 1]" [lindex $line 2]
}
set loaded [dict create]
foreach line [read_lines $build/change_loads.txt] {
  if {[llength $line] != 2} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  if {$inst == "NULL"} {
    continue
  }
  set term [$inst findITerm [lindex $line 1]]
  set net [expr {$term == "NULL" ? "NULL" : [$term getNet]}]

  # A load behind a slew buffer loads the buffer's input net instead
  if {$net != "NULL" && [string match "eco_slew_*" [$net getName]]} {
    foreach buffer_term [$net getITerms] {
      if {[$buffer_term isOutputSignal]} {
        set net [[[$buffer_term getInst] findITerm A] getNet]
      }
    }
  }
  if {$net == "NULL" || [string match "eco_*" [$net getName]]} {
    continue
  }
  foreach driver_term [$net getITerms] {
    if {[$driver_term isOutputSignal]} {
      dict set loaded "[[$driver_term getInst] getName]/[[$driver_term getMTerm] getName]" [$net getName]
    }
  }
}
puts $report "drivers of the nets that the change loads, setup at ss before and after:"
dict for {driver net} $loaded {
  set pin [get_pins -quiet $driver]
  if {$pin == ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $driver]]
  }
  set after [expr {$pin == "" ? "" : [get_property $pin slack_max]}]
  set before [expr {[dict exists $slack_before $driver] ? [dict get $slack_before $driver] : ""}]
  set text_before [expr {[string is double -strict $before] ? [format "%8.1f ps" $before] : "       --   "}]
  set text_after [expr {[string is double -strict $after] ? [format "%8.1f ps" $after] : "       --   "}]
  puts $report [format "  %-40s %-14s %s %s" $driver $net $text_before $text_after]
}
puts $report ""

puts $report "changed endpoints before the hold delay, and buffers for slew:"
foreach line [read_lines $reports/metal_hold.txt] {
  puts $report $line
}
puts $report ""

foreach pass {1 2} {
  if {[file exists $reports/metal_wires_$pass.txt]} {
    puts $report "wiring step $pass:"
    foreach line [read_lines $reports/metal_wires_$pass.txt] {
      puts $report "  $line"
    }
  }
}
puts $report ""
puts $report "segments and vias against the released DEF:"
foreach line [read_lines $reports/metal_wires_compare.txt] {
  puts $report $line
}
puts $report ""
set drc [llength [lsearch -all [read_lines $reports/metal_change_drc.rpt] "violation type:*"]]
puts $report "router's rule check: $drc violations; wiring check: $wiring_faults faults"
foreach check {-max_slew -max_capacitance} {
  with_output_to_variable text [list report_check_types $check -violators]
  set count [regexp -all {\(VIOLATED\)} $text]
  puts $report [format "%s: %d pins over their limit" [string range $check 1 end] $count]
}
close $report
puts "metal_finish: setup at ss $after_setup ps, hold at ff $after_hold ps, $drc rule violations"
