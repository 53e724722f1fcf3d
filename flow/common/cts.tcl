# ==========================================================================
# cts.tcl : clock tree steps shared by both levels
# ==========================================================================

# Every signal port meets buffers or inverters only, each placed 1 um
# inside its edge. Synthesis and placement leave a few ports on gates, such
# as a valid input that also gates a register, a scan output that feeds
# logic beside its port, or a top port wired straight to a slice. With
# -keep the new buffers are marked do-not-touch.
proc buffer_shared_ports {args} {
  set keep  [expr {"-keep" in $args}]
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set die   [$block getDieArea]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend clock_ports [get_full_name $port]
    }
  }

  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set shared 0
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {[$master isBlock] || (![string match BUF* [$master getName]] && ![string match INV* [$master getName]])} {
        set shared 1
      }
    }
    if {!$shared} {
      continue
    }

    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= [$die xMin]} {
      set x [expr {[$box xMax] / double($dbu) + 1.0}]
    } elseif {[$box xMax] >= [$die xMax]} {
      set x [expr {[$box xMin] / double($dbu) - 1.0}]
    } elseif {[$box yMax] >= [$die yMax]} {
      set y [expr {[$box yMin] / double($dbu) - 1.0}]
    } else {
      set y [expr {[$box yMax] / double($dbu) + 1.0}]
    }
    if {[$bterm getIoType] == "INPUT"} {
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
        -buffer_name port_buf -net_name port_net]
    } else {
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [$bterm getName]] \
        -location [list $x $y] -buffer_name port_buf -net_name port_net]
    }
    if {$keep} {
      [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    }
    incr port_buffers
  }
  puts "cts: $port_buffers ports given a buffer of their own"
}

# The register files come off the clock before the tree is built, since
# the tree builder would give them a branch of their own, far from the
# flip-flops' latency. Each level hangs them on an early branch of its own.
proc take_register_files_off {clock_net} {
  set pins {}
  foreach term [$clock_net getITerms] {
    if {[string match fakeregfile_* [[[$term getInst] getMaster] getName]]} {
      lappend pins $term
    }
  }
  foreach term $pins {
    $term disconnect
  }
  puts "cts: [llength $pins] register file clock pins taken off [$clock_net getName]"
  return $pins
}

# One buffer at the middle of each register file's clock pins, which
# first join net. Each buffer comes back with its loads.
proc buffer_register_files {pins net cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set pins_by_macro {}
  foreach term $pins {
    dict lappend pins_by_macro [[$term getInst] getName] $term
  }

  set branch_buffers {}
  set index 0
  dict for {macro terms} $pins_by_macro {
    set loads {}
    set x_sum 0.0
    set y_sum 0.0
    foreach term $terms {
      set box [$term getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend loads "$macro/[[$term getMTerm] getName]"
      $term connect $net
    }
    set location [list [expr {$x_sum / [llength $terms]}] [expr {$y_sum / [llength $terms]}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name regfile_clkbuf_$index -net_name regfile_clknet_$index]
    lappend branch_buffers [list [$block findInst [get_full_name $buffer]] $loads]
    incr index
  }
  return $branch_buffers
}

# Size nearest to the lead within the slew limit
proc best_branch_cell {trials lead slew_limit fallback} {
  set best $fallback
  set best_miss 1e9
  dict for {cell figures} $trials {
    lassign $figures cell_lead slew
    set miss [expr {abs($cell_lead - $lead)}]
    if {$slew <= $slew_limit && $miss < $best_miss} {
      set best $cell
      set best_miss $miss
    }
  }
  return $best
}

# Every size on every pin buffer, each against the flip-flops' mean
# arrival at the given corner of its own trial, then the best for each. The
# largest size stands in where none keeps the slew limit.
proc size_branch_buffers {branch_buffers cells lead slew_limit {corner ss}} {
  set trials {}
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    foreach branch $branch_buffers {
      [lindex $branch 0] swapMaster $master
    }
    estimate_parasitics -placement
    set flop_mean [lindex [arrival_summary [lindex [clock_sinks] 0] $corner] 3]
    foreach branch $branch_buffers {
      lassign $branch inst loads
      set pins [get_pins $loads]
      set pin_lead [expr {$flop_mean - [lindex [arrival_summary $pins $corner] 3]}]
      dict set trials [$inst getName] $cell [list $pin_lead [worst_pin_slew $pins]]
    }
  }

  foreach branch $branch_buffers {
    lassign $branch inst loads
    set figures [dict get $trials [$inst getName]]
    set best [best_branch_cell $figures $lead $slew_limit [lindex $cells end]]
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "cts: %s %s drives %s, %.1f ps ahead at %s" \
      [$inst getName] $best [join $loads] [lindex [dict get $figures $best] 0] $corner]
  }
}

# Do-not-touch on branch buffers and their nets
proc set_branch_dont_touch {insts value} {
  foreach inst $insts {
    $inst setDoNotTouch $value
    [[$inst findITerm Y] getNet] setDoNotTouch $value
  }
}

# Hold repair and the count of cells it adds
proc repair_hold_counted {margin} {
  set block [ord::get_db_block]
  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $margin
  set added [expr {[llength [$block getInsts]] - $cells_before}]
  puts "cts: hold repair added $added cells"
  return $added
}
