# ==========================================================================
# scan_stitch.tcl : stitch scan chains by location
# ==========================================================================

# Clock port that a clock pin's net comes from, through buffers,
# inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input == "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Disconnect a port from its tie cell or net and join it to a new net
proc move_port {block bterm net} {
  set old_net [$bterm getNet]
  if {$old_net != "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      foreach term [$old_net getITerms] {
        set inst [$term getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  $bterm connect $net
}

# Flip-flops behind one clock gate in one run of the chain. The whole
# group follows where the first of its gate is reached, in the same order.
# Ungated ones keep their place. A link between two branches of the tree
# carries their skew into the shift hold check, where a link inside one
# branch carries almost none.
proc group_by_gate {order} {
  set gates {}
  set groups [dict create]
  foreach member $order {
    set net [[[lindex $member 0] findITerm CLK] getNet]
    set gate ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
        set gate [[$term getInst] getName]
      }
    }
    lappend gates $gate
    dict lappend groups $gate $member
  }

  # The group of the last flip-flop goes last, so the chain still ends
  # beside its scan output
  set grouped {}
  set emitted [dict create]
  set last_gate [lindex $gates end]
  if {$last_gate != ""} {
    dict set emitted $last_gate 1
  }
  foreach member $order gate $gates {
    if {$gate == ""} {
      lappend grouped $member
    } elseif {![dict exists $emitted $gate]} {
      dict set emitted $gate 1
      lappend grouped {*}[dict get $groups $gate]
    }
  }
  if {$last_gate != ""} {
    lappend grouped {*}[dict get $groups $last_gate]
  }
  return $grouped
}

# Chains of one clock go to the listed scan port indices. The flip-flops
# are cut into strips from west to east, one a chain, and each chain runs
# down the west half of its strip and back up the east half, so that it
# starts and ends near the pins on the north edge.
proc stitch_scan_chains {chain_ports max_length listing {by_gate 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  set flops {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si == "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_ports $clock]} {
      error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chains"
    }
    set location [$inst getLocation]
    dict lappend flops $clock [list $inst [lindex $location 0] [lindex $location 1]]
  }

  set out [open $listing w]
  puts $out "# chain clock scan_in scan_out length"
  puts $out "#   position instance cell (every cell shifts through QN)"
  dict for {clock ports} $chain_ports {
    if {![dict exists $flops $clock]} {
      continue
    }
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set count [llength $members]
    set chains [llength $ports]
    set length [expr {($count + $chains - 1) / $chains}]
    # Over-long chains are stitched and reported, and the floorplan check
    # fails on them, so the rest of the layout can still be judged.
    if {$length > $max_length} {
      set needed [expr {($count + $max_length - 1) / $max_length}]
      puts "scan_stitch: WARNING $count flip-flops on $clock make chains of $length, over $max_length: $needed chains are needed, $chains have ports"
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {($count * $chain) / $chains}]
      set last  [expr {($count * ($chain + 1)) / $chains - 1}]
      set strip [lrange $members $first $last]
      set half  [expr {[llength $strip] / 2}]
      set order [concat \
        [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -index 2 [lrange $strip $half end]]]
      if {$by_gate} {
        set order [group_by_gate $order]
      }

      set index [lindex $ports $chain]
      set scan_in  [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      if {$scan_in == "NULL" || $scan_out == "NULL"} {
        error "scan_stitch: no scan port $index"
      }
      set net [$scan_in getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
      }

      puts $out "chain $index $clock [$scan_in getName] [$scan_out getName] [llength $order]"
      set position 0
      foreach member $order {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net == "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          $qn connect $net
        }
        puts $out "  $position [$inst getName] [[$inst getMaster] getName]"
        incr position
      }
      move_port $block $scan_out $net
    }
  }
  close $out
}
