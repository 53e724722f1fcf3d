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
