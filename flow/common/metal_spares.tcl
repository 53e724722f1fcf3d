# ==========================================================================
# metal_spares.tcl : free spares, rewiring and the map of used spares
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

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

proc metal_fail {message} {
  puts "metal_change: FAIL $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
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

# Nearest free spare of a master to a point, taken off the free list
# Distance to the nearest free spare of a kind, or -1 if none is free
proc nearest_free {master point} {
  global free
  set best -1
  if {[dict exists $free $master]} {
    foreach inst [dict get $free $master] {
      lassign [centre $inst] x y
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
    }
  }
  return $best
}

proc take_spare {master point why} {
  global free dbu
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    metal_fail "no free $master is left for $why: the change needs more of this cell than the islands hold"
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
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  puts [format "metal_change: %s takes %s, %.1f um from its target" $why [$best getName] [expr {$best_distance / $dbu}]]
  return $best
}

# --------------------------------------------------------------------------
# Rewiring
# --------------------------------------------------------------------------

set touched [dict create]

proc touch {net} {
  global touched
  if {$net != "NULL"} {
    dict set touched [$net getName] $net
  }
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
# Map of used spares
# --------------------------------------------------------------------------

# Each line gives the spare, its island, and the gate or register of the
# change that it became. The map of an earlier change comes first, so
# that a later change finds every spare in use by name.
set spare_roles {}

proc record_spare {inst role} {
  global spare_roles
  regexp {^spare_i(\d+)_} [$inst getName] -> island
  lappend spare_roles [format "%-24s i%-4s %s" [$inst getName] $island $role]
}

proc write_spare_map {path} {
  global spare_roles
  set lines {}
  if {[info exists ::env(USED_SPARES)] && [file exists $::env(USED_SPARES)]} {
    set channel [open $::env(USED_SPARES)]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
  }
  set channel [open $path w]
  foreach line [concat $lines $spare_roles] {
    puts $channel $line
  }
  close $channel
}
