# ==========================================================================
# open_stage.tcl : reopen a rob_top stage with its slice views
# ==========================================================================

source [file dirname [info script]]/../common/platform.tcl

# Each corner takes the slices' timing view of the same corner, so the
# fast corner times hold into the slices with their fast latency
set stage_corners $corner
if {[info exists ::env(CORNERS)]} {
  set stage_corners $::env(CORNERS)
}
define_corners {*}$stage_corners
foreach timing_corner $stage_corners {
  foreach lib [corner_libraries $timing_corner] {
    read_liberty -corner $timing_corner $lib
  }
  foreach view $::env(BLOCK_VIEWS) {
    read_liberty -corner $timing_corner ${view}_${timing_corner}.lib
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

set ::clock_tree_built 0
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_sdc $::env(SDC)
source [file dirname [info script]]/../common/timing.tcl
