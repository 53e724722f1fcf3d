# ==========================================================================
# open_stage.tcl : reopen the previous stage's database
# ==========================================================================

source [file dirname [info script]]/platform.tcl

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(PREVIOUS_DB)

set ::clock_tree_built 0
read_sdc $::env(SDC)
source [file dirname [info script]]/timing.tcl
