# ==========================================================================
# open_stage.tcl : reopen the previous stage's database
# ==========================================================================

source [file dirname [info script]]/platform.tcl

# Several corners where the stage names them, else the one of CORNER
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach timing_corner $::env(CORNERS) {
    foreach lib [corner_libraries $timing_corner] {
      read_liberty -corner $timing_corner $lib
    }
  }
} else {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
}
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

# A metal-only change rebuilds its database from its spliced DEF
if {[info exists ::env(PREVIOUS_DEF)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
  read_def $::env(PREVIOUS_DEF)
} else {
  read_db $::env(PREVIOUS_DB)
}

# Stages after the tree time propagated clocks
set ::clock_tree_built 0
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_sdc $::env(SDC)
source [file dirname [info script]]/timing.tcl
