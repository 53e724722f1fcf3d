# ==========================================================================
# metal_slack.tcl : setup slack of the drivers a change may load
# ==========================================================================

# The top reads the slices' views of each corner
if {[info exists ::env(BLOCK_VIEWS)]} {
  source [file dirname [info script]]/../top/open_stage.tcl
} else {
  source [file dirname [info script]]/open_stage.tcl
}
source $::env(PLAN)

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC)

# Slack at SS at the driver of every copy of every value that the change
# reads, since a new load slows all paths through that driver
set channel [open $::env(BUILD)/copy_slack.txt w]
foreach {reference copies} $eco_copies {
  foreach copy $copies {
    lassign $copy kind instance pin
    set found [get_pins -quiet "$instance/$pin"]
    if {$found == ""} {
      set found [get_pins -quiet "[string map {[ \\[ ] \\]} $instance]/$pin"]
    }
    if {$found != ""} {
      set slack [get_property $found slack_max]
      if {$slack == "INF" || $slack == ""} {
        set slack 1e6
      }
      puts $channel [list $instance $pin $slack]
    }
  }
}
close $channel
