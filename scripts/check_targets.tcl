# ==========================================================================
# check_targets.tcl : clock arrival at the registers of one level
# ==========================================================================

source [file dirname [info script]]/../flow/common/platform.tcl

set corners {ss ff}
set out_path $::env(CLOCK_REPORT)
file delete -force $out_path

# --------------------------------------------------------------------------
# Layout, libraries and parasitics
# --------------------------------------------------------------------------

define_corners {*}$corners
foreach timing_corner $corners {
  foreach lib [corner_libraries $timing_corner] {
    read_liberty -corner $timing_corner $lib
  }
  if {[info exists ::env(BLOCK_VIEWS)]} {
    read_liberty -corner $timing_corner $::env(BLOCK_VIEWS)_${timing_corner}.lib
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# A routed DEF is extracted, and the result read back for each corner,
# because extraction alone leaves the corners unannotated. A placed one is
# timed without wires.
set parasitics "none, placed layout"
if {$::env(ROUTED)} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
  foreach timing_corner $corners {
    read_spef -corner $timing_corner $::env(SPEF)
  }
  with_output_to_variable annotation {report_parasitic_annotation}
  regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated
  set parasitics "extracted from the DEF, $unannotated drivers unannotated"
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# --------------------------------------------------------------------------
# Arrival at each clock sink
# --------------------------------------------------------------------------

# Mean of the early and late rising arrival of one clock at a pin, or
# nothing where that clock does not reach it
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Flip-flop clock pins of one clock, clock gates left out
proc flop_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set inst [$pin instance]
    if {[string match {fakeregfile*} [get_property $inst ref_name]]
        || [string match {rob_*} [get_property $inst ref_name]]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of macros and hardened blocks that the clock reaches
proc block_clock_pins {clock corner pattern} {
  set pins {}
  foreach inst [get_cells *] {
    if {![string match $pattern [get_property $inst ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin] && [arrival [get_full_name $pin] $clock $corner] != ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc summary {pins clock corner} {
  set times {}
  foreach pin $pins {
    set time [arrival [get_full_name $pin] $clock $corner]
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

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set out [open $out_path.partial w]
puts $out "parasitics $parasitics"
puts $out "constraints [file tail $::env(MODE_SDC)]"
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set flops [flop_pins $clock]
  foreach corner $corners {
    set groups [list \
      flip-flops       $flops \
      register-files   [block_clock_pins $clock $corner fakeregfile*] \
      blocks           [block_clock_pins $clock $corner rob_*]]
    foreach {group pins} $groups {
      lassign [summary $pins $clock $corner] count low high mean
      puts $out [format "arrival %s %s %s %d %.1f %.1f %.1f" $clock $corner $group $count $low $high $mean]
    }
  }
}
close $out
file rename -force $out_path.partial $out_path
