# ==========================================================================
# floorplan.tcl : rob_top outline, slices, spine macros, pins and taps
# ==========================================================================

source [file dirname [info script]]/../common/read_netlist.tcl
source [file dirname [info script]]/../common/scan_swap.tcl
source [file dirname [info script]]/../common/pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set slices {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_slice$index]
  if {$inst == "NULL" || [[$inst getMaster] getName] != "rob_slice"} {
    error "floorplan: no slice u_slice$index"
  }
  lappend slices $inst
}
set slice_width  [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / double($dbu)}]

# Slices stand on a 1.728 um step, which every routing grid up to M7 and
# the site width divide, so the top's tracks run on into each slice.
set slice_step      1.728
set west_margin     5.184
set slice_channel   5.0
set east_channel    10.0
set spine_height    36.18

set slice_x {}
set x $west_margin
foreach inst $slices {
  lappend slice_x $x
  set x [expr {$slice_step * ceil(($x + $slice_width + $slice_channel) / $slice_step)}]
}
set slice_row_end [expr {[lindex $slice_x end] + $slice_width}]

# Height on 2.16 um, so rows and the M4 pins of macros flush with the
# north edge both stay on grid
set die_width  [expr {0.432 * ceil(($slice_row_end + $east_channel) / 0.432)}]
set die_height [expr {2.16 * ceil(($slice_height + $spine_height) / 2.16 - 1e-6)}]
if {$die_width - $slice_row_end > 10.0} {
  set die_width [expr {0.432 * floor(($slice_row_end + $east_channel) / 0.432)}]
}
puts [format "outline: die %.3f x %.3f um, slices %.3f x %.3f um, spine %.3f um" \
  $die_width $die_height $slice_width $slice_height [expr {$die_height - $slice_height}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site $site_name
make_asap7_tracks
set_routing_layers -signal M2-M7 -clock M2-M7

insert_tiecells $tie_lo_pin
insert_tiecells $tie_hi_pin

# --------------------------------------------------------------------------
# Slices and sequence macros
# --------------------------------------------------------------------------

foreach inst $slices x $slice_x {
  place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0 -exact
}

# The two sequence-number macros stand flush with the north edge at the
# west end, facing one shared pin channel.
set sequence_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeregfile_128x64" && [string match *seq* [$inst getName]]} {
    lappend sequence_macros $inst
  }
}
set sequence_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sequence_macros]
if {[llength $sequence_macros] != 2} {
  error "floorplan: expected 2 sequence macros, found [llength $sequence_macros]"
}
set macro_width   8.36
set macro_height  33.6
set channel_width 7.992
set macro_y [expr {$die_height - $macro_height}]
set macro_x 20.736
place_macro -macro_name [[lindex $sequence_macros 0] getName] \
  -location [list $macro_x $macro_y] -orientation MY -exact
place_macro -macro_name [[lindex $sequence_macros 1] getName] \
  -location [list [expr {$macro_x + $macro_width + $channel_width}] $macro_y] -orientation R0 -exact

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.0 -halo_width_y 1.0

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# West edge, spine part, from the north down: ring, clocks and resets,
# work requests. Scan below it, beside slice 0. Three M4 tracks a pin keep
# the interface pins beside the spine.
set west_pitch 0.144
set west_pins [ordered_pins $block {
  ring_in_valid ring_in_data ring_out_valid ring_out_data
  ring_clk ring_rst_n clk rst_n
  wr_valid wr_ready wr_data
}]
place_pin_row $west_pins M4 west [expr {$die_height - 2.508}] -$west_pitch
set scan_pins [ordered_pins $block {scan_en scan_in scan_out}]
place_pin_row $scan_pins M4 west [expr {$slice_height - 2.508}] -0.384

# Translation pins at the east end of the north edge, the last one nearest
# the corner. The ECO revision moves them to the east edge in the same
# order, again the last one nearest the corner, so the east edge keeps its
# top part free for them.
set translation_pins [ordered_pins $block {
  xlt_req_valid xlt_req_ready xlt_req_data
  xlt_rsp_valid xlt_rsp_ready xlt_rsp_data
}]
set north_pitch 0.240
set last_x [expr {0.012 + 0.048 * floor(($die_width - 2.5) / 0.048)}]
place_pin_row $translation_pins M5 north \
  [expr {$last_x - $north_pitch * ([llength $translation_pins] - 1)}] $north_pitch

# East edge below the translation area: DMA read requests, then errors
set pin_pitch 0.192
set eco_span [expr {$pin_pitch * [llength $translation_pins] + 2.0}]
set east_pins [ordered_pins $block {dma_valid dma_ready dma_data err_valid err_ready err_data}]
place_pin_row $east_pins M4 east [expr {$die_height - 2.508 - $eco_span}] -$pin_pitch

set placed [expr {[llength $west_pins] + [llength $scan_pins] + [llength $translation_pins] + [llength $east_pins]}]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: [llength [$block getBTerms]] ports, $placed placed"
}

# --------------------------------------------------------------------------
# Scan flip-flops
# --------------------------------------------------------------------------

swap_scan_flops
