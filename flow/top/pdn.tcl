# ==========================================================================
# pdn.tcl : rob_top power grid, M1 to M7
# ==========================================================================

source [file dirname [info script]]/../common/open_stage.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 and straps on M5 and M6 in the spine and channels,
# M7 straps over the whole block as its supply pins.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 straps are counted from the north edge, so that the top pair stays
# 4.887 um below it, clear of the vias of the north pins' wires on M5
set die_height [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDefUnits])}]
set m6_offset [expr {round(1000 * fmod($die_height - 4.887, 5.4)) / 1000.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default M6 to M7 vias stand closer than the V6 spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Slices: their M6 supply pins, reached from the M7 straps
define_pdn_grid -name slices -macro -cells {rob_slice} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# Sequence macros: M4 supply bars, joined by the M5 straps
define_pdn_grid -name register_files -macro -cells {fakeregfile_.*} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

# Rows under the north pins
# The M5 straps end short of the north pins, so along the pin row the two
# rails at the edge get no via and are fed only from the straps beside it.
# Derivative E192 and revision A1 keep cells out of those rows (TOP_PIN_ROWS, the height
# in um below the north edge), as the slice's core does under its pins.
if {[info exists ::env(TOP_PIN_ROWS)] && $::env(TOP_PIN_ROWS) ne ""} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set die   [$block getDieArea]
  set pin_edges {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] == [$die yMax] && [[$box getTechLayer] getName] eq "M5"} {
          lappend pin_edges [$box xMin] [$box xMax]
        }
      }
    }
  }
  if {$pin_edges eq ""} {
    error "pdn: TOP_PIN_ROWS is set, but no pin lies on the north edge"
  }

  # One strap pitch beyond the pin row on each side, within the die. The
  # rows' taps and end caps stay where the floorplan put them, so each row
  # is blocked in the gaps between them.
  set strap_pitch 5.4
  set left   [expr {max([$die xMin], [tcl::mathfunc::min {*}$pin_edges] - round($strap_pitch * $dbu))}]
  set right  [expr {min([$die xMax], [tcl::mathfunc::max {*}$pin_edges] + round($strap_pitch * $dbu))}]
  set bottom [expr {[$die yMax] - round($::env(TOP_PIN_ROWS) * $dbu)}]
  set blocked 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $bottom || [$row_box xMax] <= $left || [$row_box xMin] >= $right} {
      continue
    }
    set fixed {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box yMin] == [$row_box yMin] && [$box xMax] > $left && [$box xMin] < $right} {
        lappend fixed [list [$box xMin] [$box xMax]]
      }
    }
    set gap_start [expr {max($left, [$row_box xMin])}]
    foreach span [concat [lsort -integer -index 0 $fixed] [list [list $right $right]]] {
      lassign $span span_left span_right
      set gap_end [expr {min($span_left, [$row_box xMax])}]
      if {$gap_end > $gap_start} {
        create_blockage -region [list [expr {$gap_start / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}] \
          [expr {$gap_end / double($dbu)}] [expr {[$row_box yMax] / double($dbu)}]]
        incr blocked
      }
      set gap_start [expr {max($gap_start, $span_right)}]
    }
  }
  puts [format "pdn: %d blockages keep cells out of the rows under the north pins, x %.3f to %.3f um, y %.3f um up" \
    $blocked [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [expr {$bottom / double($dbu)}]]
}
