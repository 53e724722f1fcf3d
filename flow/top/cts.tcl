# ==========================================================================
# cts.tcl : rob_top clock trees and timing repair
# ==========================================================================

source [file dirname [info script]]/open_stage.tcl
source [file dirname [info script]]/../common/clock_reports.tcl
source [file dirname [info script]]/../common/cts.tcl
source [file dirname [info script]]/slice_reports.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Setup repair takes out buffers that no check needs, such as those of
# the reset pins, so the top's port buffers are kept as placed
buffer_shared_ports -keep
detailed_placement

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# The slices stay on clk as sinks, and the tree builder balances them by
# the insertion delay of their timing views
set register_file_pins [take_register_files_off $clock_net]

# Buffers 80 um apart at most: the default spacing gave a tree of up to 14
# levels and 570 ps along the 465 um row of slices
clock_tree_synthesis -max_skew 20 -max_slew 60 -distance_between_buffers 80

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Early branch to the register files
# --------------------------------------------------------------------------

# The tree is 500 ps deep, and its nets near the register files are all
# early, since they stand by the clk port. Taps further off gave branches
# whose long wire did not scale with the corner (22 ps ahead at the slow
# corner, 3 ps behind at the fast one). So the register files hang on the
# nearest inner net of the ungated tree, through a chain of buffers beside
# them, whose delay follows the corner as the tree's does. The chain is
# cut where its arrival suits, and each register file gets one buffer at
# its clock pins, whose size brings the pins' mean arrival at the fast
# corner nearest to the lead below the flip-flops' mean, within the clock
# slew limit.
set register_file_lead 50.0
set branch_cells {BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                  BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
                  BUFx24_ASAP7_75t_R}
set branch_slew_limit 60.0
set chain_cell   BUFx4_ASAP7_75t_R
set chain_length 20

# Clock buffers and inverters between the clk port and any clock gate
# that drive other buffers or inverters only
proc inner_tree_drivers {block clock_net} {
  set drivers {}
  set nets [list $clock_net]
  while {$nets != ""} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output == "NULL"} {
          continue
        }
        set inner 1
        foreach load [$output getITerms] {
          set load_master [[[$load getInst] getMaster] getName]
          if {[$load isInputSignal] && ![string match BUF* $load_master] && ![string match INV* $load_master]} {
            set inner 0
          }
        }
        if {$inner} {
          lappend drivers $inst
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $drivers
}

set flop_mean [lindex [arrival_summary [lindex [clock_sinks] 0] ss] 3]

# Middle of the register files' clock pins
set x_sum 0.0
set y_sum 0.0
foreach term $register_file_pins {
  set box [$term getBBox]
  set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set pins_x [expr {$x_sum / [llength $register_file_pins]}]
set pins_y [expr {$y_sum / [llength $register_file_pins]}]

# Tap: the nearest inner net with a rising arrival, inverted ones aside.
# It must stand in the first half of the tree, so that most of the
# branch's delay is the chain's and follows the corner as the tree's does.
# A tree built for the 1 GHz grade passed a net 433 ps deep beside the
# register files, whose single stage left 32 ps of lead at the fast corner.
set tap ""
set tap_distance 1e9
foreach inst [inner_tree_drivers $block $clock_net] {
  set tap_arrival [clock_arrival [$inst getName]/Y ss]
  if {$tap_arrival == "" || $tap_arrival > $flop_mean / 2.0} {
    continue
  }
  lassign [$inst getLocation] tap_x tap_y
  set distance [expr {abs($tap_x / double($dbu) - $pins_x) + abs($tap_y / double($dbu) - $pins_y)}]
  if {$distance < $tap_distance} {
    set tap $inst
    set tap_distance $distance
  }
}
set tap_net [[$tap findITerm Y] getNet]

# Delay chain, placed between the register files' pins
set delay_chain {}
set previous $tap_net
set chain_master [[ord::get_db] findMaster $chain_cell]
for {set stage 0} {$stage < $chain_length} {incr stage} {
  set inst [odb::dbInst_create $block $chain_master regfile_clkdelay_$stage]
  set net [odb::dbNet_create $block regfile_clkdelay_net_$stage]
  $net setSigType CLOCK
  [$inst findITerm A] connect $previous
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($pins_x * $dbu)}] [expr {round(($pins_y - 2.0) * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend delay_chain $inst
  set previous $net
}
detailed_placement

# One buffer at each register file's pins, on the chain's last net first
set branch_buffers [buffer_register_files $register_file_pins $previous BUFx12f_ASAP7_75t_R]
detailed_placement
estimate_parasitics -placement

# Gates of the register files' ports (revision B0), RVT as the branch. They
# are sized first, and the guess for the pin buffer becomes the measured
# delay from the chain's last net through pin buffer and gate to the pins.
set register_file_gate_cells {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
                              ICGx8DC_ASAP7_75t_R}
# The chain is cut, and the pin buffers sized, for the lead at the fast
# corner, where the register files' hold needs it and where the lead is
# held to its target: the chain's buffers and the gates scale with the
# corner unlike the tree, so a branch cut at the slow corner falls short
# at the fast one. The guess for the pin buffer becomes the measured delay
# from the chain's last net to the pins that the branch drives.
set cut_corner ff
if {[dict size $::register_file_gate_macro] > 0} {
  size_register_file_gates $register_file_gate_cells $branch_slew_limit
  detailed_placement
  estimate_parasitics -placement
  set branch_pins [get_pins [dict values $::register_file_gate_pin]]
} else {
  set branch_pins [get_pins [lmap term $register_file_pins {
    format "%s/%s" [[$term getInst] getName] [[$term getMTerm] getName]
  }]]
}
set flop_mean [lindex [arrival_summary [lindex [clock_sinks] 0] $cut_corner] 3]
set chain_end [clock_arrival "regfile_clkdelay_[expr {$chain_length - 1}]/Y" $cut_corner]
set pin_buffer_guess [expr {[lindex [arrival_summary $branch_pins $cut_corner] 3] - $chain_end}]
puts [format "cts: pin buffer to the branch's pins takes %.1f ps at %s" $pin_buffer_guess $cut_corner]

# Cut the chain at the stage whose arrival and a pin buffer come nearest
# to the lead
set cut [expr {$chain_length - 1}]
set best_miss 1e9
for {set stage 0} {$stage < $chain_length} {incr stage} {
  set time [clock_arrival "regfile_clkdelay_$stage/Y" $cut_corner]
  set miss [expr {abs($time + $pin_buffer_guess - ($flop_mean - $register_file_lead))}]
  if {$miss < $best_miss} {
    set cut $stage
    set best_miss $miss
  }
}
set cut_net [[[lindex $delay_chain $cut] findITerm Y] getNet]
foreach branch $branch_buffers {
  set input [[lindex $branch 0] findITerm A]
  $input disconnect
  $input connect $cut_net
}
foreach inst [lrange $delay_chain [expr {$cut + 1}] end] {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set delay_chain [lrange $delay_chain 0 $cut]
puts [format "cts: register files hang on %s (%.1f ps at the slow corner) through %d buffers" \
  [$tap_net getName] [clock_arrival "[$tap getName]/Y" ss] [llength $delay_chain]]
detailed_placement

size_branch_buffers $branch_buffers $branch_cells $register_file_lead $branch_slew_limit $cut_corner
detailed_placement

# Repair keeps the branch as it stands
set_branch_dont_touch [concat $delay_chain [lmap branch $branch_buffers {lindex $branch 0}]] 1

# --------------------------------------------------------------------------
# Slice clock pins behind spine registers
# --------------------------------------------------------------------------

# Where a spine register stands on a slice's output pins with no wire
# between them, hold rests on the skew alone. The clock pin of a slice
# whose outputs miss SLICE_OUTPUT_HOLD_MARGIN (ps, at the fast corner) is
# delayed by up to three buffers, so that skew meets that hold and no pad
# stands on the outputs. Only derivative E192 sets the variable.
proc slice_output_hold {slice} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $slice] -filter "direction == output"] {
    if {![sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  set worst 1e9
  foreach path [find_timing_paths -from $pins -path_delay min -scene ff -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

if {[info exists ::env(SLICE_OUTPUT_HOLD_MARGIN)] && $::env(SLICE_OUTPUT_HOLD_MARGIN) ne ""} {
  estimate_parasitics -placement
  set slice_clock_buffers {}
  foreach slice [slice_instances] {
    set before [slice_output_hold $slice]
    set arrival [clock_arrival $slice/clk ff]
    set stages 0
    while {[slice_output_hold $slice] < $::env(SLICE_OUTPUT_HOLD_MARGIN) && $stages < 3} {
      set box [[[$block findInst $slice] findITerm clk] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 1.0}]]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $slice/clk] -location $location \
        -buffer_name slice_clkbuf -net_name slice_clknet]
      set buffer [$block findInst [get_full_name $buffer]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      lappend slice_clock_buffers $buffer
      detailed_placement
      estimate_parasitics -placement
      incr stages
    }
    puts [format "cts: %s outputs' hold %.1f ps, clock pin %.1f ps at ff; %d buffers added: %.1f ps, %.1f ps at ff, %.1f ps at ss" \
      $slice $before $arrival $stages [slice_output_hold $slice] [clock_arrival $slice/clk ff] [clock_arrival $slice/clk ss]]
  }
  set_branch_dont_touch $slice_clock_buffers 1
}

# The port budgets follow the tree, so the constraints are read again
read_sdc $::env(SDC)
estimate_parasitics -placement
write_slice_clock_report $::env(BUILD)/reports 4_cts_tree

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

repair_timing -setup -setup_margin 10
# A port whose net held only a buffer of placement's repair got no kept
# buffer above, and setup repair may take that buffer out, so such ports
# are buffered again after each setup repair (here and in route.tcl)
buffer_shared_ports -keep
set hold_buffers [repair_hold_counted 10]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_slice_clock_report $::env(BUILD)/reports 4_cts
set out [open $::env(BUILD)/reports/4_cts_corners.rpt a]
puts $out "hold repair added $hold_buffers cells"
close $out