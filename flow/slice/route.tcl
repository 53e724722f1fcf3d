# ==========================================================================
# route.tcl : rob_slice routing, repair and fill
# ==========================================================================

source [file dirname [info script]]/../common/open_stage.tcl
source [file dirname [info script]]/../common/clock_reports.tcl

set reports $::env(BUILD)/reports

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set m5    [[ord::get_db_tech] findLayer M5]

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# The register files' pins are M4 stubs on one vertical edge, next to the
# ends of their M4 supply bars. Wires on M5 just inside that edge leave no
# room for the pins' vias, so the strip is kept clear. The keep-outs are
# taken out again after routing, since some M5 straps run through them.
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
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

# A few pins on the north edge stand right over the end of an M5 strap,
# closer than the end-of-line spacing. The strap is cut back below the
# pin, which leaves its vias to M6 as they are.
set die_top [[$block getDieArea] yMax]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[$pin_box getTechLayer] == $m5 && [$pin_box yMax] == $die_top} {
        lappend pin_boxes [list [$pin_box xMin] [$pin_box xMax] [$pin_box yMin]]
      }
    }
  }
}
set clearance [expr {round(0.3 * $dbu)}]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach strap [$swire getWires] {
      if {[$strap isVia] || [$strap getTechLayer] != $m5 || [$strap yMax] < $die_top - $clearance} {
        continue
      }
      set top [$strap yMax]
      foreach pin $pin_boxes {
        lassign $pin pin_left pin_right pin_bottom
        if {$pin_right > [$strap xMin] - $clearance && $pin_left < [$strap xMax] + $clearance} {
          set top [expr {min($top, $pin_bottom - $clearance)}]
        }
      }
      if {$top < [$strap yMax]} {
        odb::dbSBox_create $swire $m5 [$strap xMin] [$strap yMin] [$strap xMax] $top [$strap getWireShapeType]
        odb::dbSBox_destroy $strap
        incr trimmed
      }
    }
  }
}
puts "route: $trimmed M5 straps cut back under north pins"

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# M7 and above belong to the top, which routes over the slice
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
write_corner_reports $reports 5_global_route

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
write_corner_reports $reports 5_global_route_repaired

# ASAP7's technology has no antenna rules, so this reports none
check_antennas -report_file $reports/5_route_antenna.rpt

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $reports/5_route_drc_first.rpt -verbose 1

# The extracted clock differs from its estimate by 10 to 20 ps, and the
# port budgets move with it, so hold is repaired again on extracted wires
# and the changed nets are routed once more.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC)
write_corner_reports $reports 5_route_extracted

global_route -start_incremental
repair_timing -hold -hold_margin 5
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
