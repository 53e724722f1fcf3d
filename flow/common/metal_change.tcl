# ==========================================================================
# metal_change.tcl : functional change on spare cells, metal only
# ==========================================================================

# The top reads the slices' views of each corner
if {[info exists ::env(BLOCK_VIEWS)]} {
  source [file dirname [info script]]/../top/open_stage.tcl
} else {
  source [file dirname [info script]]/open_stage.tcl
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
source $::env(PLAN)
set report_path $::env(BUILD)/reports/metal_change.rpt
file mkdir [file dirname $report_path]
set report [open $report_path w]

# Instances by their netlist names, whose brackets the database may
# keep escaped
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc fail {message} {
  puts "metal_change: FAIL $message"
  exit 1
}

# --------------------------------------------------------------------------
# Timing of the routed level
# --------------------------------------------------------------------------

source [file dirname [info script]]/clock_reports.tcl

# Setup at SS and hold at FF on wires extracted from the layout. The
# extraction drops the router's patches from the database, so it comes
# after the change is written.
proc timing_line {label} {
  global platform_dir
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  read_sdc $::env(SDC)
  set setup [lindex [corner_slack max ss] 0]
  set hold  [lindex [corner_slack min ff] 0]
  return [format "%-7s setup at ss %.1f ps, hold at ff %.1f ps" $label $setup $hold]
}
set before_file [open $::env(BASE_REPORT)]
set before_lines [split [read $before_file] "\n"]
close $before_file
regexp {setup at ss: worst (\S+) ps} [lindex $before_lines 0] -> before_setup
regexp {hold at ff: worst (\S+) ps} [lindex $before_lines 1] -> before_hold
puts $report [format "%-7s setup at ss %.1f ps, hold at ff %.1f ps" before $before_setup $before_hold]

# --------------------------------------------------------------------------
# Free spares
# --------------------------------------------------------------------------

# A spare is free while every input but clock and scan sits on its
# island's tie net
proc is_free_spare {inst} {
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [lsearch {CLK SE SI} [[$term getMTerm] getName]] >= 0} {
      continue
    }
    set net [$term getNet]
    if {$net == "NULL" || ![string match spare_i*_tie_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_i* [$inst getName]] && ![string match *_tielo_* [$inst getName]] && [is_free_spare $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Nearest free spare of a master to a point, taken off the free list
proc take_spare {master point why} {
  global free dbu
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    fail "no free $master is left for $why: the change needs more of this cell than the islands hold"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $master] {
    lassign [centre $inst] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best == "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set remaining [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set free $master $remaining
  puts [format "metal_change: %s takes %s, %.1f um from its target" $why [$best getName] [expr {$best_distance / $dbu}]]
  return $best
}

# Nets such as the reset reach the whole level, so their drivers say
# nothing of where a change lies
proc is_wide {reference} {
  lassign $reference kind first second
  if {$kind != "pin"} {
    return 0
  }
  set net [[find_inst $first] findITerm $second]
  set net [$net getNet]
  return [expr {$net != "NULL" && [llength [$net getITerms]] > 16}]
}

proc mean_point {points} {
  if {[llength $points] == 0} {
    return ""
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# --------------------------------------------------------------------------
# New registers on spare flip-flops
# --------------------------------------------------------------------------

# Each new register takes the free spare flip-flop nearest to the
# registers and nets of the change
set change_points {}
foreach entry $eco_registers {
  lassign $entry kind name
  if {$kind == "changed"} {
    set inst [find_inst $name]
    if {$inst == "NULL"} {
      fail "no register $name in the level"
    }
    lappend change_points [centre $inst]
  }
}
foreach gate $eco_gates {
  foreach {pin reference} [lindex $gate 2] {
    if {[lindex $reference 0] == "pin"} {
      set inst [find_inst [lindex $reference 1]]
      if {$inst == "NULL"} {
        fail "no instance [lindex $reference 1] in the level"
      }
      if {![is_wide $reference]} {
        lappend change_points [centre $inst]
      }
    }
  }
}
set change_centre [mean_point $change_points]
if {$change_centre == ""} {
  fail "the change names no register or narrow net of the level to place it by"
}

set register_spares [dict create]
foreach name $eco_added_registers {
  dict set register_spares $name [take_spare SDFHx1_ASAP7_75t_R $change_centre "register $name"]
}

# --------------------------------------------------------------------------
# Nets of the change
# --------------------------------------------------------------------------

set touched [dict create]
set wires [dict create]

proc touch {net} {
  global touched
  if {$net != "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc output_net {term name} {
  global block
  set net [$term getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# The net that a reference of the plan stands for
proc reference_net {reference} {
  global block wires register_spares
  lassign $reference kind first second
  switch $kind {
    pin {
      set inst [find_inst $first]
      set term [$inst findITerm $second]
      return [output_net $term "eco_${first}_$second"]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm == "NULL"} {
        fail "no port $first"
      }
      return [$bterm getNet]
    }
    added {
      set inst [dict get $register_spares $first]
      return [output_net [$inst findITerm QN] "eco_[$inst getName]_qn"]
    }
    wire {
      if {![dict exists $wires $first]} {
        dict set wires $first [odb::dbNet_create $block "eco_net_[dict size $wires]"]
      }
      return [dict get $wires $first]
    }
    default {
      fail "reference $reference cannot be wired by metal alone"
    }
  }
}

proc reference_point {reference} {
  global block register_spares
  lassign $reference kind first
  if {$kind == "pin"} {
    return [centre [find_inst $first]]
  }
  if {$kind == "added"} {
    return [centre [dict get $register_spares $first]]
  }
  return ""
}

# Connect a pin of a spare or a register to a net, freeing it from its tie
proc rewire {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old != "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $term disconnect
  }
  $term connect $net
  touch $net
}

# --------------------------------------------------------------------------
# Gates on spare gates
# --------------------------------------------------------------------------

# Gates are placed from the registers back to their inputs. A gate that
# feeds a register takes the nearest free spare of its cell to that
# register. Any other takes the nearest to the mean of the spares that it
# feeds and of the drivers of its inputs that are not wide nets.
set register_inputs [dict create]
foreach entry $eco_registers {
  lassign $entry kind name reference
  if {[lindex $reference 0] == "wire"} {
    dict lappend register_inputs [lindex $reference 1] $name
  }
}
set consumers [dict create]
foreach gate $eco_gates {
  lassign $gate name master connections
  foreach {pin reference} $connections {
    if {$pin != "Y" && [lindex $reference 0] == "wire"} {
      dict lappend consumers [lindex $reference 1] $name
    }
  }
}
set placed_gates [dict create]
foreach gate [lreverse $eco_gates] {
  lassign $gate name master connections
  set output [lindex [dict get $connections Y] 1]
  set points {}
  if {[dict exists $register_inputs $output]} {
    foreach register [dict get $register_inputs $output] {
      set inst [expr {[dict exists $register_spares $register] ? [dict get $register_spares $register] : [find_inst $register]}]
      lappend points [centre $inst]
    }
  } else {
    if {[dict exists $consumers $output]} {
      foreach consumer [dict get $consumers $output] {
        if {[dict exists $placed_gates $consumer]} {
          lappend points [centre [dict get $placed_gates $consumer]]
        }
      }
    }
    foreach {pin reference} $connections {
      if {$pin != "Y" && [lindex $reference 0] != "wire" && ![is_wide $reference]} {
        set point [reference_point $reference]
        if {$point != ""} {
          lappend points $point
        }
      }
    }
  }
  set target [mean_point $points]
  if {$target == ""} {
    set target $change_centre
  }
  dict set placed_gates $name [take_spare $master $target "gate $name"]
}

set rewired {}
foreach gate $eco_gates {
  lassign $gate name master connections
  set inst [dict get $placed_gates $name]
  $inst setDoNotTouch 0
  foreach {pin reference} $connections {
    rewire $inst $pin [reference_net $reference]
  }
  lappend rewired [list [$inst getName] $master $name]
}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

foreach entry $eco_registers {
  lassign $entry kind name reference
  if {$kind == "added"} {
    set inst [dict get $register_spares $name]
  } else {
    set inst [find_inst $name]
  }
  rewire $inst D [reference_net $reference]
  lappend rewired [list [$inst getName] [[$inst getMaster] getName] "$kind register $name"]
}

# A tie cell left without loads keeps its net, so the island's rows stay
# as drawn

# --------------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------------

# The router takes each touched net whole and may use every layer of the
# level. Holding the upper two layers as they are would need the held
# nets made special in a session of their own.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
global_route -start_incremental
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/reports/metal_change_drc.rpt -verbose 1

# No cell moved or came in, so the fill stands as it was
check_placement -verbose

write_db      $::env(BUILD)/final.odb
write_def     $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts $report [timing_line after]
puts $report "cells rewired: [llength $rewired]"
foreach line $rewired {
  puts $report [format "  %-28s %-22s %s" {*}$line]
}
puts $report "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report
puts "metal_change: [llength $rewired] cells rewired, [dict size $touched] nets rerouted"
