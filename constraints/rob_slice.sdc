# ==========================================================================
# rob_slice.sdc : slice clock, ports and derates for both modes
# ==========================================================================

# Units are ps and fF. The mode files set clk_period and scan_enable before
# they source this file. Read alone, as the layout flow does, it times the
# functional clock with scan_en free, so that shift paths are repaired too.
if {![info exists clk_period]} {
  set clk_period 1176
}

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Mode
if {[info exists scan_enable]} {
  # scan_en selects the scan inputs of every flip-flop and opens every clock gate
  set_case_analysis $scan_enable [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files have only a typical view, which every corner uses, so
# their delays get a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# --------------------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]

# --------------------------------------------------------------------------
# Spine interface
# --------------------------------------------------------------------------

# Every slice input is launched, and every output captured, by a spine
# pipeline register of the top that stands just north of the slice, and the
# slice registers every input and drives every output from a flip-flop. Each
# side then holds one clock-to-output or setup and one wire across the edge,
# so the period is split evenly between the top and the slice.
set spine_budget [expr {ceil(0.50 * $clk_period)}]
set spine_inputs [get_ports {rst_n alloc_* now_age rsp_valid rsp_entry* rsp_fault rsp_addr*
                             rel_credit err_credit rel_sent clear_valid clear_flow*}]
set spine_outputs [get_ports {tag_* entry_freed rel_valid rel_error rel_faulted rel_flow* rel_age*
                              rel_addr* rel_fields* rsp_dropped clear_ignored fault_seen}]

set_input_delay  {*}$clk_at -max $spine_budget $spine_inputs
set_input_delay  {*}$clk_at -min 0             $spine_inputs
set_output_delay {*}$clk_at -max $spine_budget $spine_outputs
set_output_delay {*}$clk_at -min 0             $spine_outputs

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Scan ports carry data only in shift mode, where they take 40% of the shift
# period. At the functional period they get 90% of the cycle inside the
# slice, because nothing outside samples them then.
if {[info exists scan_enable] && $scan_enable} {
  set scan_budget [expr {ceil(0.40 * $clk_period)}]
} else {
  set scan_budget [expr {ceil(0.10 * $clk_period)}]
}

set_input_delay  {*}$clk_at -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$clk_at -min 0            [get_ports scan_in*]
set_output_delay {*}$clk_at -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_at -min 0            [get_ports scan_out*]

# Only the layout flow leaves scan_en free
if {![info exists scan_enable]} {
  set_input_delay {*}$clk_at -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$clk_at -min 0            [get_ports scan_en]
  # The layout flow times both modes at the functional period. scan_en is
  # held in functional mode and changes only between shift cycles of 10 ns,
  # so its setup is given 8 functional cycles here. The sign-off modes hold
  # it by case analysis and never see this exception.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7  -from [get_ports scan_en]
}
