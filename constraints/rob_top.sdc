# ==========================================================================
# rob_top.sdc : top clocks, ports and crossings for both modes
# ==========================================================================

# Units are ps and fF. The mode files set the periods and scan_enable before
# they source this file. Read alone, as the layout flow does, it times the
# functional clocks with scan_en free, so that shift paths are repaired too.
if {![info exists clk_period]} {
  set clk_period      1176
  set ring_clk_period 5000
}

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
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
set clk_at      [at_mean_arrival clk]
set ring_clk_at [at_mean_arrival ring_clk]

# --------------------------------------------------------------------------
# Work requests (clk, west)
# --------------------------------------------------------------------------

set wr_budget [expr {ceil(0.45 * $clk_period)}]

set_input_delay  {*}$clk_at -max $wr_budget [get_ports {wr_valid wr_data*}]
set_input_delay  {*}$clk_at -min 0          [get_ports {wr_valid wr_data*}]
set_output_delay {*}$clk_at -max $wr_budget [get_ports wr_ready]
set_output_delay {*}$clk_at -min 0          [get_ports wr_ready]

# --------------------------------------------------------------------------
# Translation requests and responses (clk, north)
# --------------------------------------------------------------------------

# The ECO revision sets its own share before it sources this file
if {![info exists xlt_share]} {
  set xlt_share 0.40
}
set xlt_budget  [expr {ceil($xlt_share * $clk_period)}]
set xlt_inputs  [get_ports {xlt_req_ready xlt_rsp_valid xlt_rsp_data*}]
set xlt_outputs [get_ports {xlt_req_valid xlt_req_data* xlt_rsp_ready}]

set_input_delay  {*}$clk_at -max $xlt_budget $xlt_inputs
set_input_delay  {*}$clk_at -min 0           $xlt_inputs
set_output_delay {*}$clk_at -max $xlt_budget $xlt_outputs
set_output_delay {*}$clk_at -min 0           $xlt_outputs

# --------------------------------------------------------------------------
# DMA read requests (clk, east)
# --------------------------------------------------------------------------

# The ECO revision sets its own share before it sources this file
if {![info exists dma_share]} {
  set dma_share 0.40
}
set dma_budget [expr {ceil($dma_share * $clk_period)}]

set_input_delay  {*}$clk_at -max $dma_budget [get_ports dma_ready]
set_input_delay  {*}$clk_at -min 0           [get_ports dma_ready]
set_output_delay {*}$clk_at -max $dma_budget [get_ports {dma_valid dma_data*}]
set_output_delay {*}$clk_at -min 0           [get_ports {dma_valid dma_data*}]

# --------------------------------------------------------------------------
# Error completions (clk, east)
# --------------------------------------------------------------------------

set err_budget [expr {ceil(0.45 * $clk_period)}]

set_input_delay  {*}$clk_at -max $err_budget [get_ports err_ready]
set_input_delay  {*}$clk_at -min 0           [get_ports err_ready]
set_output_delay {*}$clk_at -max $err_budget [get_ports {err_valid err_data*}]
set_output_delay {*}$clk_at -min 0           [get_ports {err_valid err_data*}]

# --------------------------------------------------------------------------
# Register ring (ring_clk, west)
# --------------------------------------------------------------------------

set ring_budget [expr {ceil(0.50 * $ring_clk_period)}]

set_input_delay  {*}$ring_clk_at -max $ring_budget [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring_clk_at -min 0            [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_clk_at -max $ring_budget [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_clk_at -min 0            [get_ports {ring_out_valid ring_out_data*}]

# --------------------------------------------------------------------------
# Scan chains (west)
# --------------------------------------------------------------------------

# The last chain holds the ring_clk flip-flops and the others the clk ones
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
# Scan ports carry data only in shift mode, where they take 40% of the shift
# period. At the functional period they get 90% of the cycle inside the
# block, because nothing outside samples them then.
if {[info exists scan_enable] && $scan_enable} {
  set scan_budget      [expr {ceil(0.40 * $clk_period)}]
  set ring_scan_budget [expr {ceil(0.40 * $ring_clk_period)}]
} else {
  set scan_budget      [expr {ceil(0.10 * $clk_period)}]
  set ring_scan_budget [expr {ceil(0.10 * $ring_clk_period)}]
}

set_input_delay  {*}$clk_at      -max $scan_budget      [get_ports $core_scan_in]
set_input_delay  {*}$clk_at      -min 0                 [get_ports $core_scan_in]
set_output_delay {*}$clk_at      -max $scan_budget      [get_ports $core_scan_out]
set_output_delay {*}$clk_at      -min 0                 [get_ports $core_scan_out]
set_input_delay  {*}$ring_clk_at -max $ring_scan_budget [get_ports "scan_in\[$ring_chain\]"]
set_input_delay  {*}$ring_clk_at -min 0                 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_clk_at -max $ring_scan_budget [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_clk_at -min 0                 [get_ports "scan_out\[$ring_chain\]"]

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

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------

# The bounds below are one functional core period in both modes, which a
# speed grade sets through core_period
if {![info exists core_period]} {
  set core_period 1176
}
set reset_bound $core_period

# The zero delays only make the pins known to the timer's setup check
set_input_delay {*}$clk_at      0 [get_ports rst_n]
set_input_delay {*}$ring_clk_at 0 [get_ports ring_rst_n]

# Each reset pin feeds only the first stage of its synchronizer, so a bound
# stands in place of a clock relation and keeps the wire from the pin short
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $reset_bound
# Reset pins are asynchronous and have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# --------------------------------------------------------------------------
# Ring and core crossing
# --------------------------------------------------------------------------

set crossing_bound $core_period

# Paths from ring_clk end in the request synchronizer or in registers that
# the synchronized request enables. The command changes only as the
# request rises, after the core has dropped its acknowledge, and is held
# until the acknowledge is seen, through a ring reset too. The core uses it two cycles after its synchronizer first sees
# the request, so one core period bounds the skew of its bits.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $crossing_bound
# Paths from clk end in the acknowledge and core-ready synchronizers or in
# registers that the synchronized acknowledge enables, as for the command
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $crossing_bound
# The clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning from clk to the asynchronous ring_clk either
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The layout flow's exception for scan_en, which is timed on clk, must also
# hold at the ring_clk registers and clock gates that it enables. A max delay
# outranks a multicycle path, so the bound above would time them at one core
# period. A bound from the port itself is the more specific and gives them
# the same 8 functional cycles.
if {![info exists scan_enable]} {
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk] [expr {8 * $clk_period}]
}
