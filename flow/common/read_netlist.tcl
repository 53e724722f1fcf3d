# ==========================================================================
# read_netlist.tcl : load views, netlist and constraints
# ==========================================================================

source [file dirname [info script]]/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set ::clock_tree_built 0
read_sdc $::env(SDC)
source [file dirname [info script]]/timing.tcl
