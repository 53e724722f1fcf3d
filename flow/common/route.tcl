# ==========================================================================
# route.tcl : keep-outs and strap trims before routing
# ==========================================================================

# The register files' pins are M4 stubs on one vertical edge, next to the
# ends of their M4 supply bars. Wires on M5 just inside that edge leave no
# room for the pins' vias, so the strip is kept clear until routing ends.
proc register_file_keep_outs {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set m5    [[ord::get_db_tech] findLayer M5]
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
  return $keep_outs
}

# A few pins on the north edge stand right over the end of an M5 strap,
# closer than the end-of-line spacing. The strap is cut back below the
# pin, which leaves its vias to M6 as they are.
proc cut_straps_under_north_pins {} {
  set block   [ord::get_db_block]
  set dbu     [$block getDefUnits]
  set m5      [[ord::get_db_tech] findLayer M5]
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
}
