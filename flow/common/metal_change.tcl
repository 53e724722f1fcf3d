# ==========================================================================
# metal_change.tcl : functional change on spare cells, metal only
# ==========================================================================

# The top reads the slices' views of each corner
if {[info exists ::env(BLOCK_VIEWS)]} {
  source [file dirname [info script]]/../top/open_stage.tcl
} else {
  source [file dirname [info script]]/open_stage.tcl
}
source [file dirname [info script]]/metal_spares.tcl
source $::env(PLAN)
file mkdir $::env(BUILD)/reports

# Nets with wires on the held layers, which the change reads only where no
# copy of the same value runs below them
set held_nets [dict create]
set channel [open $::env(HELD_NETS)]
foreach name [split [read $channel] "\n"] {
  if {$name != ""} {
    dict set held_nets $name 1
  }
}
close $channel

# Setup slack at SS at the drivers of the copies
set copy_slack [dict create]
set channel [open $::env(COPY_SLACK)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 3} {
    dict set copy_slack [lindex $line 0]/[lindex $line 1] [lindex $line 2]
  }
}
close $channel
set slack_floor $::env(COPY_SLACK_FLOOR)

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

# --------------------------------------------------------------------------
# Place of the change
# --------------------------------------------------------------------------

set change_points {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name reference instance pin
  if {$kind != "added"} {
    set inst [find_inst $instance]
    if {$inst == "NULL"} {
      metal_fail "no instance $instance in the level"
    }
    lappend change_points [centre $inst]
  }
}
foreach gate $eco_gates {
  foreach {pin reference} [lindex $gate 2] {
    if {[lindex $reference 0] == "pin"} {
      set inst [find_inst [lindex $reference 1]]
      if {$inst == "NULL"} {
        metal_fail "no instance [lindex $reference 1] in the level"
      }
      if {![is_wide $reference]} {
        lappend change_points [centre $inst]
      }
    }
  }
}
set change_centre [mean_point $change_points]
if {$change_centre == ""} {
  metal_fail "the change names no register or narrow net of the level to place it by"
}

# --------------------------------------------------------------------------
# New registers on spare flip-flops
# --------------------------------------------------------------------------

set register_spares [dict create]
foreach name $eco_added_registers {
  dict set register_spares $name [take_spare SDFHx1_ASAP7_75t_R $change_centre "register $name"]
}

# --------------------------------------------------------------------------
# Nets of the change
# --------------------------------------------------------------------------

set wires [dict create]

proc output_net {term name} {
  global block
  set net [$term getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Distance from a point to the nearest pin of a net
proc net_distance {net point} {
  set best ""
  foreach term [$net getITerms] {
    lassign [centre [$term getInst]] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best == "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Of the level's copies of a value, one whose driver keeps the slack
# floor, since the new load slows every path through it; among those one
# without wires on the held layers; and among those the nearest to where
# it is read. Without a copy at the floor, the one with the most slack.
proc chosen_copy {reference point} {
  global eco_copies held_nets copy_slack slack_floor
  if {$point == "" || ![dict exists $eco_copies $reference]} {
    return $reference
  }
  set best ""
  foreach copy [dict get $eco_copies $reference] {
    lassign $copy kind first second
    set inst [find_inst $first]
    if {$inst == "NULL"} {
      continue
    }
    set net [[$inst findITerm $second] getNet]
    if {$net == "NULL"} {
      continue
    }
    set slack 1e6
    if {[dict exists $copy_slack $first/$second]} {
      set slack [dict get $copy_slack $first/$second]
    }
    set short [expr {$slack < $slack_floor ? $slack_floor - $slack : 0}]
    set held [dict exists $held_nets [$net getName]]
    set key [list $short $held [net_distance $net $point]]
    if {$best == "" || [key_less $key [lindex $best 0]]} {
      set best [list $key $copy]
    }
  }
  if {$best == ""} {
    return $reference
  }
  return [lindex $best 1]
}

proc key_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

# The net that a reference of the plan stands for, read at a point
proc reference_net {reference {point ""}} {
  global block wires register_spares
  lassign [chosen_copy $reference $point] kind first second
  switch $kind {
    pin {
      set inst [find_inst $first]
      set term [$inst findITerm $second]
      return [output_net $term "eco_${first}_$second"]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm == "NULL"} {
        metal_fail "no port $first"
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
      metal_fail "reference $reference cannot be wired by metal alone"
    }
  }
}

# Where a reference is driven, for the placing of the gates it feeds
proc reference_point {reference target} {
  global register_spares
  lassign [chosen_copy $reference $target] kind first
  if {$kind == "pin"} {
    return [centre [find_inst $first]]
  }
  if {$kind == "added"} {
    return [centre [dict get $register_spares $first]]
  }
  return ""
}

# --------------------------------------------------------------------------
# Gates on spare gates
# --------------------------------------------------------------------------

# Gates are placed from the endpoints back to their inputs. A gate that
# feeds an endpoint takes the nearest free spare of its cell to it. Any
# other takes the nearest to the mean of the spares that it feeds and of
# the drivers of its inputs that are not wide nets.
set endpoint_inputs [dict create]
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name reference instance pin
  if {[lindex $reference 0] == "wire"} {
    set inst [expr {$kind == "added" ? [dict get $register_spares $name] : [find_inst $instance]}]
    dict lappend endpoint_inputs [lindex $reference 1] $inst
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
  if {[dict exists $endpoint_inputs $output]} {
    foreach inst [dict get $endpoint_inputs $output] {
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
    set sink [mean_point $points]
    foreach {pin reference} $connections {
      if {$pin != "Y" && [lindex $reference 0] != "wire" && ![is_wide $reference]} {
        set point [reference_point $reference $sink]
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
set loads {}
foreach gate $eco_gates {
  lassign $gate name master connections
  set inst [dict get $placed_gates $name]
  $inst setDoNotTouch 0
  set point [centre $inst]
  foreach {pin reference} $connections {
    rewire $inst $pin [reference_net $reference $point]
    if {$pin != "Y"} {
      lappend loads [list [$inst getName] $pin]
    }
  }
  lappend rewired [list [$inst getName] $master "gate $name"]
  record_spare $inst "gate $name"
}

# --------------------------------------------------------------------------
# Endpoints
# --------------------------------------------------------------------------

foreach endpoint $eco_endpoints {
  lassign $endpoint kind name reference instance pin
  if {$kind == "added"} {
    set inst [dict get $register_spares $name]
    record_spare $inst "register $name"
  } else {
    set inst [find_inst $instance]
  }
  # A tie cell's net is held from repair; the load of a tie cell whose value
  # changed joins the nearest tie cell of the new value in its wrapper
  if {$kind == "tie"} {
    [reference_net $reference [centre $inst]] setDoNotTouch 0
  }
  rewire $inst $pin [reference_net $reference [centre $inst]]
  lappend loads [list [$inst getName] $pin]
  switch $kind {
    added   { set role "new register $name" }
    changed { set role "changed register $name" }
    port    { set role "driver of output $name" }
    tie     { set role "load of $name, moved to [lindex [chosen_copy $reference [centre $inst]] 1]" }
  }
  lappend rewired [list [$inst getName] [[$inst getMaster] getName] $role]
}

# A tie cell left without loads keeps its net, so the island's rows stay
# as drawn. The nets whose pins changed keep their wires here; the wiring
# step trims and routes them.
write_def $::env(BUILD)/1_change.def
write_spare_map $::env(BUILD)/spares_used.txt

# The pins that the change loads, for the slew check after routing
set channel [open $::env(BUILD)/change_loads.txt w]
foreach load $loads {
  puts $channel $load
}
close $channel

set channel [open $::env(BUILD)/reports/metal_change_cells.txt w]
foreach line $rewired {
  puts $channel [format "  %-28s %-22s %s" {*}$line]
}
close $channel
puts "metal_change: [llength $rewired] cells rewired, [dict size $touched] nets with pins changed"
