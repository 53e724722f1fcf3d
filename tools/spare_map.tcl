# ==========================================================================
# spare_map.tcl : gatesyn mapping of a change onto spare cells
# ==========================================================================

# gatesyn tools/spare_map.tcl CHANGE_DIR
lassign $argv change_dir

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# RVT cells only, all barred but the islands' gates
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
set channel [open $change_dir/dont_use.txt]
set barred [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use -quiet $barred

read_rtl -top eco_cone $change_dir/cone.v
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
synthesize -goal area
write_netlist -flat -noattr $change_dir/mapped.v
report_cell_usage -flat > $change_dir/mapped_cells.rpt
