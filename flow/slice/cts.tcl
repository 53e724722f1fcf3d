# ==========================================================================
# cts.tcl : rob_slice clock tree and timing repair
# ==========================================================================

source [file dirname [info script]]/../common/open_stage.tcl
source [file dirname [info script]]/../common/clock_reports.tcl
source [file dirname [info script]]/../common/cts.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

buffer_shared_ports
detailed_placement

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set register_file_pins [take_register_files_off $clock_net]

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

set branch_head_cell BUFx16f_ASAP7_75t_R

# The branch is built of SLVT buffers and sized at the fast corner, where
# the register files' hold needs the lead. RVT buffers sized at the slow
# corner led the fast corner by 45 ps in release 1.2, and by 30 to 33 ps
# once the spare flip-flops joined the tree, which then came out 16 ps
# earlier at the fast corner. A buffer ahead of the
# tree's root instead made every slice register's clock 40 to 60 ps later
# at SS, which the top's tree must match. The top's trees then came out 60
# to 180 ps deeper, and one missed its own lead at the fast corner. The
# largest size is left out, since its current at 1 GHz gave the slice's
# worst drop.
set register_file_lead_corner ff
set branch_cells [lmap cell $branch_cells {string map {_75t_R _75t_SL} $cell}]
set branch_head_cell BUFx16f_ASAP7_75t_SL
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "g1000"} {
  set branch_cells [lrange $branch_cells 0 end-1]
}

# The tree's root buffer on the port's net, which may also hold other loads
set root_net ""
foreach term [$clock_net getITerms] {
  if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
    set root_net [[[$term getInst] findITerm Y] getNet]
    break
  }
}
if {$root_net eq ""} {
  error "cts: no buffer on the clk port's net"
}
set branch_buffers [buffer_register_files $register_file_pins $root_net $branch_head_cell]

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
set head [insert_buffer -buffer_cell $branch_head_cell -load_pins $head_loads -location $location \
  -buffer_name regfile_clkbuf_head -net_name regfile_clknet_head]
set head [$block findInst [get_full_name $head]]
[$head findITerm A] disconnect
[$head findITerm A] connect $clock_net

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Gates of the register files' ports (revision B0), SLVT as the branch
set register_file_gate_cells {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
                              ICGx8DC_ASAP7_75t_SL}
size_register_file_gates $register_file_gate_cells $branch_slew_limit

size_branch_buffers $branch_buffers $branch_cells $register_file_lead $branch_slew_limit $register_file_lead_corner

# Stages ahead of the head buffer
# The tree deepens with the flip-flop count, and the smallest pin buffer
# within the slew limit can leave the register files far ahead of the
# lead. Stages of the head's cell go in ahead of the head, each followed
# by a new sizing of the pin buffers, until the lead is within 5 ps above
# its target.
proc register_file_lead {corner} {
  lassign [clock_sinks] flops macros
  return [expr {[lindex [arrival_summary $flops $corner] 3] - [lindex [arrival_summary $macros $corner] 3]}]
}

set head_stages {}
estimate_parasitics -placement
while {[register_file_lead $register_file_lead_corner] > $register_file_lead + 5.0 && [llength $head_stages] < 4} {
  set stage [insert_buffer -buffer_cell $branch_head_cell -load_pins [list "[$head getName]/A"] -location $location \
    -buffer_name regfile_clkbuf_stage -net_name regfile_clknet_stage]
  set stage [$block findInst [get_full_name $stage]]
  [[$stage findITerm Y] getNet] setSigType CLOCK
  lappend head_stages $stage
  size_branch_buffers $branch_buffers $branch_cells $register_file_lead $branch_slew_limit $register_file_lead_corner
  estimate_parasitics -placement
}
puts [format "cts: %d stages ahead of the branch's head, register files %.1f ps ahead at %s" \
  [llength $head_stages] [register_file_lead $register_file_lead_corner] $register_file_lead_corner]

# Repair keeps the branch as it stands
set_branch_dont_touch [concat $head $head_stages [lmap branch $branch_buffers {lindex $branch 0}]] 1

# The port budgets follow the tree, so the constraints are read again
read_sdc $::env(SDC)
estimate_parasitics -placement
write_corner_reports $::env(BUILD)/reports 4_cts_tree

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# The top checks its clock against the minimum period in the slice's
# timing view, which reads 20 to 40 ps above the slice's own
# register-to-register need at SS. The base period leaves that room; the
# 1 GHz grade's does not, so the grade keeps 60 ps of setup slack inside
# the slice here and 55 ps on global routes (route.tcl).
set setup_margin 10
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "g1000"} {
  set setup_margin 60
}
repair_timing -setup -setup_margin $setup_margin
set hold_buffers [repair_hold_counted 10]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_corner_reports $::env(BUILD)/reports 4_cts
set out [open $::env(BUILD)/reports/4_cts_corners.rpt a]
puts $out "hold repair added $hold_buffers cells"
close $out
