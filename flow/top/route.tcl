# ==========================================================================
# route.tcl : rob_top routing, repair and fill
# ==========================================================================

source [file dirname [info script]]/open_stage.tcl
source [file dirname [info script]]/../common/clock_reports.tcl
source [file dirname [info script]]/slice_reports.tcl
source [file dirname [info script]]/../common/cts.tcl
source [file dirname [info script]]/../common/route.tcl

set reports $::env(BUILD)/reports

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

set keep_outs [register_file_keep_outs]
cut_straps_under_north_pins

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The slices' abstracts block M1 to M6 on their area, so the top crosses
# them on M7 alone
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
write_slice_clock_report $reports 5_global_route

# Repair on the global routes, then route the changed nets again. Hold
# repair pads only the ends that miss its margin: padding every end that
# meets it narrowly took 3,500 buffers here.
global_route -start_incremental
repair_timing -setup -setup_margin 5
buffer_shared_ports -keep
repair_hold_with_delay_cells -hold -hold_margin 10 -hold_missed_only
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
write_slice_clock_report $reports 5_global_route_repaired

# ASAP7's technology has no antenna rules, so this reports none
check_antennas -report_file $reports/5_route_antenna.rpt

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $reports/5_route_drc_first.rpt -verbose 1

# Hold is repaired again on extracted wires, since the port budgets and
# the slices' pins move with the extracted clock
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC)
write_slice_clock_report $reports 5_route_extracted

global_route -start_incremental

# The register files' delay chain is timed on estimates in the tree
# stage, where the flip-flops' clock came out 45 ps later than extracted.
# Whole stages are taken off or added to bring the pins' mean within half
# a stage of the lead, and the pin buffers are sized again. The lead is
# held at the fast corner, where the register files' hold needs it and
# where its target is checked; the slow corner's lead comes out above it
# and is only reported.
set register_file_lead 50.0
set lead_corner        ff
set stage_delay        35.0
set branch_cells {BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                  BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
                  BUFx24_ASAP7_75t_R}

proc corner_lead {flops pins corner} {
  return [expr {[lindex [arrival_summary $flops $corner] 3] - [lindex [arrival_summary $pins $corner] 3]}]
}

proc measured_lead {corner} {
  lassign [clock_sinks] flops macros
  return [corner_lead $flops $macros $corner]
}

# The register files' clock pins behind a pin buffer: its loads, or where
# they are the port gates of revision B0, the pins that the gates drive
proc branch_end_pins {buffer} {
  set pins {}
  foreach term [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
    } else {
      lappend pins [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
    }
  }
  return $pins
}

set delay_chain {}
set pin_buffers {}
foreach inst [$block getInsts] {
  if {[string match regfile_clkdelay_* [$inst getName]]} {
    lappend delay_chain $inst
  } elseif {[string match regfile_clkbuf_* [$inst getName]]} {
    lappend pin_buffers $inst
  }
}
set delay_chain [lsort -command {apply {{a b} {expr {[scan [$a getName] regfile_clkdelay_%d] - [scan [$b getName] regfile_clkdelay_%d]}}}} $delay_chain]
set_branch_dont_touch [concat $delay_chain $pin_buffers] 0
set lead_before [measured_lead $lead_corner]
set stages [expr {round(($register_file_lead - $lead_before) / $stage_delay)}]
for {set stage 0} {$stage < $stages && [llength $delay_chain] > 1} {incr stage} {
  set last [lindex $delay_chain end]
  set delay_chain [lrange $delay_chain 0 end-1]
  set net [[[lindex $delay_chain end] findITerm Y] getNet]
  foreach buffer $pin_buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  }
  set last_net [[$last findITerm Y] getNet]
  odb::dbInst_destroy $last
  odb::dbNet_destroy $last_net
}
for {set stage 0} {$stage < -$stages} {incr stage} {
  set last [lindex $delay_chain end]
  lassign [$last getLocation] x y
  set added [insert_buffer -buffer_cell [[$last getMaster] getName] \
    -load_pins [lmap buffer $pin_buffers {string cat [$buffer getName] /A}] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name regfile_clkdelay_extra_$stage -net_name regfile_clkdelay_extra_net_$stage]
  lappend delay_chain [$block findInst [get_full_name $added]]
}
detailed_placement
estimate_parasitics -global_routing
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC)

# The chain's last two stages and the pin buffers are sized together, for
# the least miss of the lead at any pin buffer within the clock slew limit
set last_stages [lrange $delay_chain end-1 end]
lassign [clock_sinks] flops
set flop_mean [lindex [arrival_summary $flops $lead_corner] 3]
set best {}
set best_miss 1e9

# A chain cut to one stage sizes only that one
set first_cells $branch_cells
if {[llength $last_stages] < 2} {
  set first_cells none
}
set first_stage [expr {2 - [llength $last_stages]}]
foreach first_cell $first_cells {
  foreach second_cell $branch_cells {
    foreach stage $last_stages stage_cell [lrange [list $first_cell $second_cell] $first_stage end] {
      $stage swapMaster [[ord::get_db] findMaster $stage_cell]
    }
    foreach cell $branch_cells {
      foreach buffer $pin_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
      }
      set miss -1e9
      set slew 0.0
      foreach buffer $pin_buffers {
        set pins [branch_end_pins $buffer]
        set lead [expr {$flop_mean - [lindex [arrival_summary $pins $lead_corner] 3]}]
        set miss [expr {max($miss, abs($lead - $register_file_lead))}]
        set slew [expr {max($slew, [worst_pin_slew $pins])}]
      }
      if {$slew <= 60.0 && $miss < $best_miss} {
        set best [list $first_cell $second_cell $cell]
        set best_miss $miss
      }
    }
  }
}
lassign $best first_cell second_cell cell
foreach stage $last_stages stage_cell [lrange [list $first_cell $second_cell] $first_stage end] {
  $stage swapMaster [[ord::get_db] findMaster $stage_cell]
}
foreach buffer $pin_buffers {
  $buffer swapMaster [[ord::get_db] findMaster $cell]
}
detailed_placement
set_branch_dont_touch [concat $delay_chain $pin_buffers] 1
puts [format "route: register files %.1f ps ahead at %s on extracted wires, %.1f ps with %d chain stages (%.1f ps at ss), the last two %s and %s, and %s pin buffers" \
  $lead_before $lead_corner [measured_lead $lead_corner] [llength $delay_chain] [measured_lead ss] $first_cell $second_cell $cell]

# The 1 GHz grade keeps 15 ps: its flat timing read the port hold paths
# of the write skid buffer 8.4 ps worse than the top alone, since flat
# timing takes the port delays' reference register from both levels
set final_hold_margin 5
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "g1000"} {
  set final_hold_margin 15
}

# Loads over the slew limit on extracted wires
# Setup repair can leave a load at the far end of a long wire from a strong
# buffer, which the repair on global routes does not see. Each such load
# gets a buffer halfway along its wire.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    error "route: [llength $pins] slew violators read from the report, $count counted"
  }
  return $pins
}

set slew_buffers 0
foreach pin [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set load_inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  lassign [$load_inst getLocation] load_x load_y
  lassign [$driver_inst getLocation] driver_x driver_y
  set location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin] -location $location \
    -buffer_name slew_buffer -net_name slew_net
  incr slew_buffers
}
puts "route: $slew_buffers loads over the slew limit given a buffer"
detailed_placement

# Setup is repaired once more on extracted wires, ahead of hold, for the
# endpoints that the estimates of global routing passed
repair_timing -setup -setup_margin 5
buffer_shared_ports -keep
repair_hold_with_delay_cells -hold -hold_margin $final_hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing
# to the wires over them
filler_placement $fill_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $reports/5_route_drc_filled.rpt
