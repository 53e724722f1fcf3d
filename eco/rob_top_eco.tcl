# ==========================================================================
# rob_top_eco.tcl : ECO revision of the routed rob_top
# ==========================================================================

source [file dirname [info script]]/../flow/top/open_stage.tcl
source [file dirname [info script]]/../flow/common/pins.tcl
source [file dirname [info script]]/../flow/common/clock_reports.tcl
source [file dirname [info script]]/../flow/top/slice_reports.tcl

set build   $::env(BUILD)
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set m5    [[ord::get_db_tech] findLayer M5]

proc save_stage {name} {
  write_db $::build/$name.odb
  puts "eco: saved $name.odb"
}

proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# Cell, place and orientation of every instance but the fillers
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on a net that the ECO did not touch. The wires of the nets
# that the message names are taken up and the route is run once more.
proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set cleared 0
  foreach word [regexp -all -inline {[^\s'"(),]+/[^\s'"(),]+} $message] {
    set at [string last / $word]
    set inst [$block findInst [string range $word 0 [expr {$at - 1}]]]
    if {$inst == "NULL"} {
      continue
    }
    set term [$inst findITerm [string range $word [expr {$at + 1}] end]]
    if {$term != "NULL" && [$term getNet] != "NULL" && [[$term getNet] getWire] != "NULL"} {
      odb::dbWire_destroy [[$term getNet] getWire]
      incr cleared
    }
  }
  if {$cleared == 0} {
    error $message
  }
  puts "eco: DRT-1231, wires of $cleared nets taken up, routing again"
  detailed_route -output_drc $report -verbose 1
}

# Slack of the ECO's ports at both corners, for setup and hold
proc write_port_report {path title} {
  set out [open $path a]
  puts $out "# $title"
  foreach {label direction ports} {
    "translation inputs"  -from {xlt_req_ready xlt_rsp_valid xlt_rsp_data*}
    "translation outputs" -to   {xlt_req_valid xlt_req_data* xlt_rsp_ready}
    "DMA input"           -from {dma_ready}
    "DMA outputs"         -to   {dma_valid dma_data*}
  } {
    foreach {delay scene} {max ss min ff max ff min ss} {
      set path_end [lindex [find_timing_paths $direction [get_ports $ports] -path_delay $delay -scene $scene] 0]
      set line [format "%-20s %-5s %-3s %8.1f ps at %s" $label [expr {$delay == "max" ? "setup" : "hold"}] \
        $scene [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
      puts "eco: $line"
      puts $out $line
    }
  }
  close $out
}

set base_cells [cell_snapshot $block]
set port_report $reports/eco_ports.rpt
file delete -force $port_report

# --------------------------------------------------------------------------
# Frozen cells
# --------------------------------------------------------------------------

# Clock nets and the cells that drive them, the flip-flops, the register
# files and the slices are kept from every repair
set kept_before {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    dict set kept_before $object 1
  }
}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict set clock_cells [[$term getInst] getName] 1
    }
  }
}
set frozen_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $clock_cells [$inst getName]] || [$master isSequential] || [$master isBlock]} {
    $inst setDoNotTouch 1
    incr frozen_count
  }
}
puts "eco: [dict size $clock_cells] clock cells, $frozen_count cells kept in all"

# Routing as the base flow sets it
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The register files' pin strips on M5 are kept clear while routing, as in
# the base flow, because wires there leave the pins' vias no room
set keep_outs {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pin_box [[$inst findITerm rclk] getBBox]
  set strip [expr {round(0.6 * $dbu)}]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set left  [expr {[$pin_box xMax] + round(0.02 * $dbu)}]
    set right [expr {[$box xMin] + $strip}]
  } else {
    set left  [expr {[$box xMax] - $strip}]
    set right [expr {[$pin_box xMin] - round(0.02 * $dbu)}]
  }
  lappend keep_outs [odb::dbObstruction_create $block $m5 $left [$box yMin] $right [$box yMax]]
}

# --------------------------------------------------------------------------
# Base timing with the ECO's budgets
# --------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC)
write_port_report $port_report "base layout, pins on the north edge"

# --------------------------------------------------------------------------
# Stage 1: translation pins to the east edge
# --------------------------------------------------------------------------

# Same order as on the north edge, the last pin nearest the north-east
# corner, in the part of the east edge that the floorplan keeps free
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set translation_pins [ordered_pins $block {
  xlt_req_valid xlt_req_ready xlt_req_data
  xlt_rsp_valid xlt_rsp_ready xlt_rsp_data
}]

global_route -start_incremental
place_pin_row [lreverse $translation_pins] M4 east [expr {$die_height - 2.508}] -0.192

foreach name $translation_pins {
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $translation_pins] translation pins on the east edge, their nets unrouted"
save_stage eco_1_pins

# --------------------------------------------------------------------------
# Stage 2: the pins' nets routed again
# --------------------------------------------------------------------------

global_route -end_incremental
eco_detailed_route $reports/eco_2_route_drc.rpt

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC)
write_port_report $port_report "pins on the east edge, before repair"
save_stage eco_2_pin_nets

# --------------------------------------------------------------------------
# Stage 3: timing repair on data cells
# --------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Each translation output is still driven by the buffer that the base
# placed next to its north pin, which now drives 60 to 120 um of wire to
# the east edge. A BUFx2 took about 130 ps there with its wire, so every
# such driver is made a BUFx6f in place. Port buffers among them stay
# kept.
set far_driver    [expr {round(40.0 * $dbu)}]
set strong_driver [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set resized_drivers 0
foreach name $translation_pins {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] != "OUTPUT"} {
    continue
  }
  set pin_box [$bterm getBBox]
  foreach term [[$bterm getNet] getITerms] {
    set driver [$term getInst]
    set box    [$driver getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {[$term isOutputSignal] && [string match BUF* [[$driver getMaster] getName]] && $distance > $far_driver} {
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster $strong_driver
      $driver setDoNotTouch $kept
      incr resized_drivers
    }
  }
}
puts "eco: $resized_drivers translation output drivers made [$strong_driver getName]"

# Setup is repaired to 30 ps, not 5. Flat timing takes the port budgets'
# reference register from both levels and read the translation ports up
# to 5 ps worse than this script does, and rerouted neighbours moved them
# by up to 7 ps. The last pass of setup repair can change the clock tree,
# so it is left out. Hold repair pads only the ends that miss its margin,
# as in the base route: without that it padded 900 ends that met hold
# narrowly.
repair_timing -setup -setup_margin 30 -skip_last_gasp
repair_timing -hold -hold_margin 5 -hold_missed_only

# Added, resized and moved cells are legalized while every other cell is
# locked
set placed_cells [cell_snapshot $block]
set changed {}
dict for {name figures} $placed_cells {
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] != $figures} {
    lappend changed $name
  }
}
set changed [lsort $changed]

# Rows under the north edge
# The M5 straps end short of the north edge, so the two rows under it get
# no via there, and translation drivers made stronger in place in those
# rows took the top's VDD drop past its limit. In those rows every gap
# between the cells that the ECO leaves as they are is blocked while the
# cells that it adds, resizes or moves are legalized, so they go below.
set die [$block getDieArea]
set pin_rows_bottom [expr {[$die yMax] - round(0.54 * $dbu)}]
set blockages_before [$block getBlockages]
set row_blockages 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < $pin_rows_bottom} {
    continue
  }
  set kept {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == [$row_box yMin] && [lsearch -exact -sorted $changed [$inst getName]] < 0} {
      lappend kept [list [$box xMin] [$box xMax]]
    }
  }
  set gap_start [$row_box xMin]
  foreach span [concat [lsort -integer -index 0 $kept] [list [list [$row_box xMax] [$row_box xMax]]]] {
    lassign $span span_left span_right
    if {$span_left > $gap_start} {
      create_blockage -region [list [expr {$gap_start / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] \
        [expr {$span_left / double($dbu)}] [expr {[$row_box yMax] / double($dbu)}]]
      incr row_blockages
    }
    set gap_start [expr {max($gap_start, $span_right)}]
  }
}
puts "eco: $row_blockages blockages close the two rows under the north edge to changed cells"
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && [lsearch -exact -sorted $changed [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend released $inst
  }
}
detailed_placement
foreach inst $released {
  $inst setPlacementStatus PLACED
}

# The rows' blockages served legalization only: fill closes the gaps
# again, since each row's n-well reaches its taps through the fillers
foreach blockage [$block getBlockages] {
  if {[lsearch -exact $blockages_before $blockage] < 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Every net of a changed cell is routed again
set touched {}
foreach name $changed {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells added, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental
eco_detailed_route $reports/eco_3_route_drc.rpt
save_stage eco_3_repair

foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

# --------------------------------------------------------------------------
# Stage 4: fill
# --------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/eco_4_drc_filled.rpt

# Cells and nets that the base kept are kept, the others freed again
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch] && ![dict exists $kept_before $object]} {
    $object setDoNotTouch 0
  }
}
save_stage eco_4_fill

# --------------------------------------------------------------------------
# Stage 5: final views and reports
# --------------------------------------------------------------------------

# The views are written ahead of extraction, which drops the router's
# patches from the database
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC)
write_slice_clock_report $reports eco_final
report_clock_min_period -scale_port_delays >> $reports/eco_final_corners.rpt
write_port_report $port_report "ECO revision, routed and filled"

# Changed instances against the base database
set final_cells [cell_snapshot $block]
set lines {}
set counts {added 0 resized 0 moved 0 removed 0}
set changed_names {}
dict for {name figures} $final_cells {
  lassign $figures cell x y orient
  if {![dict exists $base_cells $name]} {
    lappend lines [format "added    %-40s %s" $name $cell]
    dict incr counts added
    dict set changed_names $name 1
    continue
  }
  lassign [dict get $base_cells $name] base_cell base_x base_y base_orient
  if {$cell != $base_cell} {
    lappend lines [format "resized  %-40s %s from %s" $name $cell $base_cell]
    dict incr counts resized
    dict set changed_names $name 1
  }
  if {$x != $base_x || $y != $base_y || $orient != $base_orient} {
    lappend lines [format "moved    %-40s %s from (%.3f %.3f) to (%.3f %.3f)" $name $cell \
      [expr {$base_x / double($dbu)}] [expr {$base_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    dict incr counts moved
    dict set changed_names $name 1
  }
}
dict for {name figures} $base_cells {
  if {![dict exists $final_cells $name]} {
    lappend lines [format "removed  %-40s %s" $name [lindex $figures 0]]
    dict incr counts removed
  }
}
set changed_count [dict size $changed_names]
set share [expr {100.0 * $changed_count / [dict size $base_cells]}]

set out [open $build/changed_instances.txt w]
puts $out "# Changed instances of the rob_top ECO revision against the base layout."
puts $out "# Generated by eco/rob_top_eco.tcl; not edited by hand."
puts $out "# base $::env(BASE_DB)"
puts $out [format "# %d added, %d resized, %d moved, %d removed: %d of %d instances changed (%.2f%%), fillers left out" \
  [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
  $changed_count [dict size $base_cells] $share]
foreach line [lsort -index 1 $lines] {
  puts $out $line
}
close $out
puts [format "eco: %d of %d instances changed (%.2f%%)" $changed_count [dict size $base_cells] $share]

# Clock cells against the base
set clock_changes 0
dict for {name one} $clock_cells {
  if {![dict exists $final_cells $name] || [dict get $final_cells $name] != [dict get $base_cells $name]} {
    puts "eco: clock cell $name changed"
    incr clock_changes
  }
}
puts "eco: $clock_changes of [dict size $clock_cells] clock cells changed"
