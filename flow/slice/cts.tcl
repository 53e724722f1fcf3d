# ==========================================================================
# cts.tcl : rob_slice clock tree and timing repair
# ==========================================================================

source [file dirname [info script]]/../common/open_stage.tcl
source [file dirname [info script]]/../common/clock_reports.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every signal port meets buffers or inverters only. Synthesis and
# placement left a few on gates, such as a valid input that also gates a
# register and a scan output that feeds logic beside its port.
set clock_ports [lmap port [get_property [get_clocks clk] sources] {get_full_name $port}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set shared 0
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      set shared 1
    }
  }
  if {!$shared} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 1.0}]]
  if {[$bterm getIoType] == "INPUT"} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location $location \
      -buffer_name port_buf -net_name port_net
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [$bterm getName]] -location $location \
      -buffer_name port_buf -net_name port_net
  }
  incr port_buffers
}
puts "cts: $port_buffers ports given a buffer of their own"
detailed_placement

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The register files come off the clock before the tree is built, since the
# tree builder would give them a branch of their own, far from the
# flip-flops' latency. They return on an early branch below.
set register_file_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend register_file_pins $term
  }
}
foreach term $register_file_pins {
  $term disconnect
}
puts "cts: [llength $register_file_pins] register file clock pins taken off the clock"

# Skew is bounded so that the tree spends none of it on data paths
clock_tree_synthesis -max_skew 20 -max_slew 60

# --------------------------------------------------------------------------
# Early branch to the register files
# --------------------------------------------------------------------------

# A branch of its own: a head buffer beside the root buffer on the port's
# net, and one buffer at the clock pins of each register file, so the
# branch is one level shorter than the flip-flops'. Hung on the root net
# instead, the far register files fell up to 27 ps short of the lead. Each
# pin buffer takes the size that brings its pins' mean arrival at the slow
# corner nearest to the lead below, within the clock slew limit.
set register_file_lead 50.0
set branch_cells {BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                  BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
                  BUFx24_ASAP7_75t_R}
set branch_slew_limit 60.0

set root_net [[[[lindex [$clock_net getITerms] 0] getInst] findITerm Y] getNet]
foreach term $register_file_pins {
  $term connect $root_net
}

set pins_by_macro {}
foreach term $register_file_pins {
  dict lappend pins_by_macro [[$term getInst] getName] $term
}

set branch_buffers {}
set index 0
dict for {macro terms} $pins_by_macro {
  set loads {}
  set x_sum 0.0
  set y_sum 0.0
  foreach term $terms {
    set box [$term getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend loads "$macro/[[$term getMTerm] getName]"
  }
  set location [list [expr {$x_sum / [llength $terms]}] [expr {$y_sum / [llength $terms]}]]
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $loads -location $location \
    -buffer_name regfile_clkbuf_$index -net_name regfile_clknet_$index]
  lappend branch_buffers [list [$block findInst [get_full_name $buffer]] $loads]
  incr index
}

# Head of the branch, in the middle of the macro row
set head_loads {}
set x_sum 0.0
set y_sum 0.0
foreach branch $branch_buffers {
  set inst [lindex $branch 0]
  lappend head_loads "[$inst getName]/A"
  set location [$inst getLocation]
  set x_sum [expr {$x_sum + [lindex $location 0] / double($dbu)}]
  set y_sum [expr {$y_sum + [lindex $location 1] / double($dbu)}]
}
set location [list [expr {$x_sum / [llength $branch_buffers]}] [expr {$y_sum / [llength $branch_buffers]}]]
set head [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $head_loads -location $location \
  -buffer_name regfile_clkbuf_head -net_name regfile_clknet_head]
set head [$block findInst [get_full_name $head]]
[$head findITerm A] disconnect
[$head findITerm A] connect $clock_net

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Every size on every buffer, each against the flip-flops' mean arrival
# of its own trial, then the best for each
set trials {}
foreach cell $branch_cells {
  set master [[ord::get_db] findMaster $cell]
  foreach branch $branch_buffers {
    [lindex $branch 0] swapMaster $master
  }
  estimate_parasitics -placement
  set flop_mean [lindex [arrival_summary [lindex [clock_sinks] 0] ss] 3]
  foreach branch $branch_buffers {
    set pins [get_pins [lindex $branch 1]]
    set lead [expr {$flop_mean - [lindex [arrival_summary $pins ss] 3]}]
    dict set trials [[lindex $branch 0] getName] $cell [list $lead [worst_pin_slew $pins]]
  }
}
foreach branch $branch_buffers {
  set inst [lindex $branch 0]
  set best ""
  set best_miss 1e9
  dict for {cell figures} [dict get $trials [$inst getName]] {
    lassign $figures lead slew
    set miss [expr {abs($lead - $register_file_lead)}]
    if {$slew <= $branch_slew_limit && $miss < $best_miss} {
      set best $cell
      set best_miss $miss
    }
  }
  if {$best == ""} {
    set best BUFx24_ASAP7_75t_R
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  puts [format "cts: %s %s drives %s, %.1f ps ahead at the slow corner" \
    [$inst getName] $best [join [lindex $branch 1]] [lindex [dict get $trials [$inst getName] $best] 0]]
}

# Repair keeps the branch as it stands
foreach inst [concat $head [lmap branch $branch_buffers {lindex $branch 0}]] {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# The port budgets follow the tree, so the constraints are read again
read_sdc $::env(SDC)
estimate_parasitics -placement
write_corner_reports $::env(BUILD)/reports 4_cts_tree

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

repair_timing -setup -setup_margin 10
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "cts: hold repair added $hold_buffers cells"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_corner_reports $::env(BUILD)/reports 4_cts
set out [open $::env(BUILD)/reports/4_cts_corners.rpt a]
puts $out "hold repair added $hold_buffers cells"
close $out
