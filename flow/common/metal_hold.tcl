# ==========================================================================
# metal_hold.tcl : slew and hold buffers on a routed change
# ==========================================================================

# The top reads the slices' views of each corner
if {[info exists ::env(BLOCK_VIEWS)]} {
  source [file dirname [info script]]/../top/open_stage.tcl
} else {
  source [file dirname [info script]]/open_stage.tcl
}
source [file dirname [info script]]/metal_spares.tcl
source $::env(PLAN)

set report_path $::env(BUILD)/reports/metal_hold.txt
set report [open $report_path w]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $::env(SDC)

# --------------------------------------------------------------------------
# Changed endpoints
# --------------------------------------------------------------------------

# New registers sit on the spares that the map names
set register_spares [dict create]
set channel [open $::env(BUILD)/spares_used.txt]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 2] == "register"} {
    dict set register_spares [lindex $line 3] [lindex $line 0]
  }
}
close $channel

# A load moved between tie cells carries a constant and has no path to time
set endpoint_pins {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name reference instance pin
  if {$kind == "tie"} {
    continue
  }
  if {$kind == "added"} {
    set instance [dict get $register_spares $name]
  }
  lappend endpoint_pins [list [find_inst $instance] $pin]
}

proc pin_name {inst pin} {
  return "[$inst getName]/$pin"
}

proc worst_slack {inst pin delay scene} {
  set worst ""
  foreach path [find_timing_paths -to [get_pins [pin_name $inst $pin]] -path_delay $delay -scene $scene \
                  -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# --------------------------------------------------------------------------
# Slew on the nets that the change loads
# --------------------------------------------------------------------------

# A net whose new loads lie far from its driver can break the slew limit
# at SS, at the new loads and at the old ones. The new loads then move
# behind a free buffer by the driver, so that the driver sees one pin and
# the buffer drives the long wire. A BUFx4 is taken unless a BUFx2 lies
# more than 10 um nearer, since a buffer far from the driver leaves the
# long wire on the driver.
set slew_limit $::env(SLEW_LIMIT)
set inserted 0
set edits {}
set slew_lines {}
set net_loads [dict create]
set channel [open $::env(BUILD)/change_loads.txt]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    set inst [find_inst [lindex $line 0]]
    set net [[$inst findITerm [lindex $line 1]] getNet]
    if {$net != "NULL"} {
      dict lappend net_loads [$net getName] [list $inst [lindex $line 1]]
    }
  }
}
close $channel

proc worst_net_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    if {$pin != ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# The worst nets take the buffers first, so that the buffers nearest to
# their drivers go to the longest wires
set over_limit {}
dict for {name pins} $net_loads {
  set slew [worst_net_slew [$block findNet $name]]
  if {$slew > $slew_limit} {
    lappend over_limit [list $name $slew]
  }
}
foreach entry [lsort -real -decreasing -index 1 $over_limit] {
  lassign $entry name slew
  set net [$block findNet $name]
  set pins [dict get $net_loads $name]
  set driver [net_driver $net]
  if {$driver == ""} {
    lappend slew_lines [format "  %-40s slew at ss %6.1f ps, no driver cell" $name $slew]
    continue
  }
  set master ""
  set master_distance 0
  foreach candidate {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    set distance [nearest_free $candidate [centre $driver]]
    if {$distance >= 0 && ($master == "" || $distance + 10 * $dbu < $master_distance)} {
      set master $candidate
      set master_distance $distance
    }
  }
  if {$master == ""} {
    lappend slew_lines [format "  %-40s slew at ss %6.1f ps, no free buffer left" $name $slew]
    continue
  }
  set buffer [take_spare $master [centre $driver] "slew buffer of $name"]
  set buffered [odb::dbNet_create $block "eco_slew_[incr inserted]"]
  rewire $buffer A $net
  rewire $buffer Y $buffered
  lappend edits "net [$buffered getName]" "connect [$buffer getName] A [$net getName]" \
    "connect [$buffer getName] Y [$buffered getName]"
  foreach load $pins {
    lassign $load inst pin
    rewire $inst $pin $buffered
    lappend edits "connect [$inst getName] $pin [$buffered getName]"
  }
  record_spare $buffer "slew buffer of $name"
  lappend slew_lines [format "  %-40s slew at ss %6.1f ps, %d new loads behind %s" $name $slew [llength $pins] \
    [$buffer getName]]
}

# --------------------------------------------------------------------------
# Delay from the islands' buffers
# --------------------------------------------------------------------------

# An endpoint short of hold at FF gets the nearest free BUFx2 or BUFx4 in
# front of it, then more, up to four. A buffer that leaves less setup at
# SS than the margin is taken out again. The new net has no wire yet, so
# its hold here is the lower bound.
set hold_margin  $::env(HOLD_MARGIN)
set setup_margin $::env(SETUP_MARGIN)

# Nearest free buffer of either strength to a point
proc nearest_buffer {point} {
  global free
  set best ""
  foreach master {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R} {
    if {![dict exists $free $master]} {
      continue
    }
    foreach inst [dict get $free $master] {
      lassign [centre $inst] x y
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$best == "" || $distance < [lindex $best 1]} {
        set best [list $master $distance]
      }
    }
  }
  return [lindex $best 0]
}

foreach endpoint $endpoint_pins {
  lassign $endpoint inst pin
  set hold  [worst_slack $inst $pin min ff]
  set setup [worst_slack $inst $pin max ss]
  set line [format "  %-48s hold at ff %7.1f ps, setup at ss %7.1f ps" [pin_name $inst $pin] $hold $setup]
  set added 0
  while {$hold != "" && $hold < $hold_margin && $setup != "" && $setup > $setup_margin && $added < 4} {
    set master [nearest_buffer [centre $inst]]
    if {$master == ""} {
      append line ", no free buffer left"
      break
    }
    set buffer [take_spare $master [centre $inst] "hold delay before [pin_name $inst $pin]"]
    set tie [[$buffer findITerm A] getNet]
    set net [[$inst findITerm $pin] getNet]
    set delayed [odb::dbNet_create $block "eco_hold_[expr {$inserted + 1}]"]
    rewire $buffer A $net
    rewire $buffer Y $delayed
    rewire $inst $pin $delayed
    set new_hold  [worst_slack $inst $pin min ff]
    set new_setup [worst_slack $inst $pin max ss]
    if {$new_setup != "" && $new_setup < $setup_margin} {
      rewire $inst $pin $net
      rewire $buffer A $tie
      [$buffer findITerm Y] disconnect
      odb::dbNet_destroy $delayed
      dict lappend free $master $buffer
      append line ", a further buffer would leave setup at [format %.1f $new_setup] ps"
      break
    }
    incr inserted
    lappend edits "net [$delayed getName]" "connect [$buffer getName] A [$net getName]" \
      "connect [$buffer getName] Y [$delayed getName]" "connect [$inst getName] $pin [$delayed getName]"
    record_spare $buffer "hold delay before [pin_name $inst $pin]"
    incr added
    set hold  $new_hold
    set setup $new_setup
  }
  if {$added} {
    append line [format ", %d buffers, then hold %7.1f ps, setup %7.1f ps" $added $hold $setup]
  }
  puts $report $line
}
foreach line $slew_lines {
  puts $report $line
}
close $report

# The extraction has dropped the router's patches from this database, so
# the edits go to the routed DEF as a list rather than as a DEF written here
set channel [open $::env(BUILD)/3_hold_edits.txt w]
foreach edit $edits {
  puts $channel $edit
}
close $channel
write_spare_map $::env(BUILD)/spares_used.txt
puts "metal_hold: $inserted buffers inserted for slew and hold"
