# ==========================================================================
# whatif.tcl : placed rob_top timed with the ECO's pins and budgets
# ==========================================================================

source [file dirname [info script]]/../common/open_stage.tcl
source [file dirname [info script]]/../common/pins.tcl
source [file dirname [info script]]/../common/reports.tcl

set block [ord::get_db_block]
set die_height [expr {[[$block getDieArea] yMax] / double([$block getDefUnits])}]

# Translation pins to the top of the east edge, in the same order, the
# last one nearest the north-east corner as on the north edge
set translation_pins [ordered_pins $block {
  xlt_req_valid xlt_req_ready xlt_req_data
  xlt_rsp_valid xlt_rsp_ready xlt_rsp_data
}]
place_pin_row [lreverse $translation_pins] M4 east [expr {$die_height - 2.508}] -0.192

# ECO budgets: translation 52% and DMA read requests 50% of the period.
# Cells stay where the base placement put them, so the slack shows what
# the ECO has to recover.
set period [get_property [get_clocks clk] period]
set translation_budget [expr {ceil(0.52 * $period)}]
set dma_budget         [expr {ceil(0.50 * $period)}]
set_input_delay  -clock clk -max $translation_budget [get_ports {xlt_req_ready xlt_rsp_valid xlt_rsp_data*}]
set_output_delay -clock clk -max $translation_budget [get_ports {xlt_req_valid xlt_req_data* xlt_rsp_ready}]
set_input_delay  -clock clk -max $dma_budget [get_ports dma_ready]
set_output_delay -clock clk -max $dma_budget [get_ports {dma_valid dma_data*}]

estimate_parasitics -placement
write_timing_reports $::env(BUILD)/reports 4_whatif

# Slack on the ECO's ports alone
set out [open $::env(BUILD)/reports/4_whatif_timing.rpt a]
foreach {label direction ports} {
  "translation inputs"  -from {xlt_req_ready xlt_rsp_valid xlt_rsp_data*}
  "translation outputs" -to   {xlt_req_valid xlt_req_data* xlt_rsp_ready}
  "DMA input"           -from {dma_ready}
  "DMA outputs"         -to   {dma_valid dma_data*}
} {
  foreach end [find_timing_paths $direction [get_ports $ports] -path_delay max] {
    puts $out [format "%-20s worst slack %8.1f ps at %s" \
      $label [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
}
close $out
