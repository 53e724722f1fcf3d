# ==========================================================================
# floorplan.tcl : rob_slice outline, macros, pins and taps
# ==========================================================================

source [file dirname [info script]]/../common/read_netlist.tcl
source [file dirname [info script]]/../common/scan_swap.tcl
source [file dirname [info script]]/../common/pins.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The die is sized for 56% utilization after scan insertion, counting
# every flip-flop at its scan version's area and the seven register files
# (6 x 280.9 + 234.1 = 1,919.5 um2), at 1.6 wide to 1 high. The netlist of
# 15,151 cells and 2,773 flip-flops has 2,151.1 um2 of cells with scan, so
# 4,070.6 um2 / 0.56 = 7,269 um2 gives a die of 108.000 x 67.500 um
# (55.8%). The register files' area is the sum of their outlines in the
# netlist, so a derivative with other macros is sized by the same rule.
set utilization  0.56
set aspect_ratio 1.6
set macro_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set cell_area    [expr {[scan_inserted_area $block] + $macro_area}]
set core_area    [expr {$cell_area / $utilization}]

# Width on a 0.432 um step (8 sites, 9 M5 tracks), height on two rows
set core_width  [expr {0.432 * round(sqrt($core_area * $aspect_ratio) / 0.432)}]
set core_height [expr {0.54 * round($core_area / $core_width / 0.54)}]

# A released slice keeps its outline (SLICE_OUTLINE, width and height in
# um), whatever its netlist's area, since the outlines are the die goals:
# a few more cells would widen the die by one step of 0.432 um
if {[info exists ::env(SLICE_OUTLINE)] && $::env(SLICE_OUTLINE) ne ""} {
  lassign $::env(SLICE_OUTLINE) core_width core_height
}
puts [format "outline: cells and macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# The two rows under the north pins stay empty. The M5 straps end short of
# the pins there, and a rail at the die edge would be fed from the straps
# only at its two ends.
set pin_rows 1.08
initialize_floorplan \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width [expr {$core_height - $pin_rows}]] \
  -site $site_name
make_asap7_tracks
set_routing_layers -signal M2-M6 -clock M2-M6

insert_tiecells $tie_lo_pin
insert_tiecells $tie_hi_pin

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# One row on the south edge, west to east: descriptor bank 0, tail table,
# next pointers, head or entry table, descriptor bank 1. A macro is found
# by its role, whichever of the two register files holds it. The pins are on
# the west edge of an unmirrored macro, so every other one is mirrored (MY)
# and each pair faces one shared pin channel. Backs abut.
proc find_macro {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $master [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  # Bank number first, so that the halves of one bank stay together
  set keyed {}
  foreach inst $found {
    set digits [regsub -all {[^0-9]} [$inst getName] ""]
    lappend keyed [list $digits [$inst getName] $inst]
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 [lsort -dictionary -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  return $sorted
}

set descriptors [concat \
  [find_macro $block fakeregfile_* *desc*] \
  [find_macro $block fakeregfile_* *bank*]]
set tail_table  [find_macro $block fakeregfile_* *tail*]
set head_table  [concat \
  [find_macro $block fakeregfile_* *head*] \
  [find_macro $block fakeregfile_* *entry_table*]]
set next_table  [find_macro $block fakeregfile_* *next*]
if {[llength $descriptors] != 4 || [llength $tail_table] != 1 || [llength $next_table] != 1} {
  error "floorplan: expected 4 descriptor, 1 tail and 1 next-pointer macro"
}

# A missing flow-state macro keeps its slot, so the outline stays the same
if {[llength $head_table] != 1} {
  puts "floorplan: WARNING no head or entry table macro in the netlist, its slot stays empty"
}

# Every register file must have a slot
set placed_macros [concat $descriptors $tail_table $head_table $next_table]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_macros $inst] < 0} {
    error "floorplan: macro [$inst getName] has no slot in the row"
  }
}

set macro_row [list \
  [lindex $descriptors 0] MY \
  [lindex $descriptors 1] R0 \
  $tail_table             MY \
  $next_table             R0 \
  $head_table             MY \
  [lindex $descriptors 2] R0 \
  [lindex $descriptors 3] MY]

# Shared pin channels are 8 um wide: the macro inputs' hold buffers and
# the registers next to the pins go there.
set channel_width 7.992
set macro_width 8.36
set row_width [expr {7 * $macro_width + 3 * $channel_width}]
set x [expr {0.432 * round(($core_width - $row_width) / 2.0 / 0.432)}]

set channels {}
set index 0
foreach {inst orient} $macro_row {
  if {$inst != ""} {
    place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orient -exact
  }
  set x [expr {$x + $macro_width}]
  if {$index % 2 == 0 && $index < 6} {
    set partner [lindex $macro_row [expr {2 * $index + 2}]]
    if {$inst != "" && $partner != ""} {
      set pair_height [expr {max([[$inst getMaster] getHeight], [[$partner getMaster] getHeight]) / double($dbu)}]
      lappend channels [list $x [expr {$x + $channel_width}] $pair_height]
    }
    set x [expr {$x + $channel_width}]
  }
  incr index
}

# Keep half of each pin channel free for hold buffers. The blockage stops
# short of the row ends, where the end caps stand, and leaves a band of
# eight rows at mid height for a spare island. It reaches the top of the
# taller macro of the pair (33.6 um for a 128x64, 28.0 um for a 64x64).
set macro_height 33.6
set island_band  [list [expr {0.27 * floor($macro_height / 2.0 / 0.27) - 1.08}] \
                       [expr {0.27 * floor($macro_height / 2.0 / 0.27) + 1.08}]]
foreach channel $channels {
  set left  [expr {[lindex $channel 0] + 1.25}]
  set right [expr {[lindex $channel 1] - 1.25}]
  set top   [lindex $channel 2]
  create_blockage -region [list $left 0 $right [lindex $island_band 0]] -max_density 50
  create_blockage -region [list $left [lindex $island_band 1] $right $top] -max_density 50
}

# Derivative E192 holds its row margins west and east of the macro row at
# SLICE_MARGIN_DENSITY percent in the same way. Cells there reach the rest
# of the slice only over the macros or up the margin, which E192's router
# cannot finish with the margins full. The base outline's margins are
# 3.5 um wider and route without it, and there the blockage costs setup
# through detours of the global routes.
if {[info exists ::env(SLICE_MARGIN_DENSITY)] && $::env(SLICE_MARGIN_DENSITY) ne ""} {
  set row_left  [expr {0.432 * round(($core_width - $row_width) / 2.0 / 0.432)}]
  set row_right [expr {$row_left + $row_width}]
  set row_insts [lsearch -all -inline -not -exact [lmap {inst orient} $macro_row {set inst}] ""]
  foreach {left right inst} [list 1.25 [expr {$row_left - 1.25}] [lindex $row_insts 0] \
                                  [expr {$row_right + 1.25}] [expr {$core_width - 1.25}] [lindex $row_insts end]] {
    set top [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    create_blockage -region [list $left 0 $right [lindex $island_band 0]] -max_density $::env(SLICE_MARGIN_DENSITY)
    create_blockage -region [list $left [lindex $island_band 1] $right $top] -max_density $::env(SLICE_MARGIN_DENSITY)
  }
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.0 -halo_width_y 1.0

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# All on the north edge, in the interface order: requests and tags to the
# west, clock, reset and scan in the middle, releases to the east.
set pin_order {
  alloc_valid alloc_flow alloc_fields tag_valid tag_entry entry_freed now_age
  rsp_valid rsp_entry rsp_fault rsp_addr
  clk rst_n scan_en scan_in scan_out
  rel_valid rel_error rel_faulted rel_flow rel_age rel_addr rel_fields
  rel_credit err_credit rel_sent clear_valid clear_flow rsp_dropped clear_ignored fault_seen
}
set pin_names [ordered_pins $block $pin_order]
if {[llength $pin_names] != [llength [$block getBTerms]]} {
  error "floorplan: [llength [$block getBTerms]] ports, [llength $pin_names] in the pin order"
}

# Five M5 tracks apart, centred on the edge
set pin_pitch 0.240
set first_track [expr {round(($core_width - $pin_pitch * ([llength $pin_names] - 1)) / 2.0 / 0.048)}]
place_pin_row $pin_names M5 north [expr {0.012 + 0.048 * $first_track}] $pin_pitch

# --------------------------------------------------------------------------
# Scan flip-flops
# --------------------------------------------------------------------------

swap_scan_flops
