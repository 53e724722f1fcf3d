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

# The constraints must time the core clock at the period of the limits
# that the level is signed off under, or the change is judged at the
# wrong period
set channel [open $::env(STAGE_INPUTS)]
set limit_period ""
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] == "clk_period_ps"} {
    set limit_period [lindex $line 1]
  }
}
close $channel
set sdc_period [get_property [get_clocks clk] period]
if {$limit_period == "" || abs($sdc_period - $limit_period) > 0.5} {
  error "metal_slack: clk is timed at $sdc_period ps, the limits give '$limit_period' ps"
}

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
