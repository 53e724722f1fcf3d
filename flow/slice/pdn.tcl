# ==========================================================================
# pdn.tcl : rob_slice power grid, M1 to M6
# ==========================================================================

source [file dirname [info script]]/../common/open_stage.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's
# supply pins, which the top reaches from M7. The M5 straps stand every
# 2.7 um, twice as dense as the M6 straps, because most of a cell's drop
# lies in its rail and the via stack up to M5.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files
# Their supply pins are M4 bars across the full width, joined by the M5
# straps that run over them.
define_pdn_grid -name register_files -macro -cells {fakeregfile_.*} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

# Register-file pin edges
# The macros' M4 bars stop 24 nm short of their pins, so an M4 via pad on a
# bar's end lies closer to the pins and their wires than the deck's 40 nm
# M4 spacing. Vias down to M4 within 0.2 um of a pin edge are removed; the
# other straps over the macro still join its bars.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set m4    [[ord::get_db_tech] findLayer M4]
set reach [expr {round(0.2 * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_box [[$inst findITerm rclk] getBBox]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia]} {
          continue
        }
        if {[$via getBlockVia] != "NULL"} {
          set bottom [[$via getBlockVia] getBottomLayer]
        } else {
          set bottom [[$via getTechVia] getBottomLayer]
        }
        if {$bottom != $m4 || [$via yMax] < [$box yMin] || [$via yMin] > [$box yMax]} {
          continue
        }
        if {[$via xMax] > $edge - $reach && [$via xMin] < $edge + $reach} {
          odb::dbSBox_destroy $via
          incr removed
        }
      }
    }
  }
}
puts "pdn: $removed M4 vias removed next to register-file pin edges"
