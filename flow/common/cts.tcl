# ==========================================================================
# cts.tcl : clock tree steps shared by both levels
# ==========================================================================

# Every signal port meets buffers, delay buffers or inverters only, each
# placed 1 um inside its edge. Synthesis and placement leave a few ports on
# gates, such as a valid input that also gates a register, a scan output
# that feeds logic beside its port, or a top port wired straight to a
# slice, and setup repair can take out a buffer that placement's repair
# put on a port. With -keep the new buffers are marked do-not-touch.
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
      set name [$master getName]
      if {[$master isBlock] || (![string match BUF* $name] && ![string match INV* $name] && ![string match HB* $name])} {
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
# Where a register file's port clock comes through a clock gate on the
# clock (revision B0), the gate comes off instead, and the register file's
# pin is noted as the one whose arrival the branch is sized for.
set ::register_file_gate_macro [dict create]
set ::register_file_gate_pin   [dict create]

proc take_register_files_off {clock_net} {
  set pins {}
  foreach term [$clock_net getITerms] {
    if {[string match fakeregfile_* [[[$term getInst] getMaster] getName]]} {
      lappend pins $term
    }
  }
  foreach term [gated_register_file_clocks $clock_net] {
    lappend pins $term
  }
  foreach term $pins {
    $term disconnect
  }
  puts "cts: [llength $pins] register file clock pins taken off [$clock_net getName]"
  return $pins
}

# Clock inputs of the gates on the clock whose gated clock drives a
# register file's clock pin and nothing else
proc gated_register_file_clocks {clock_net} {
  set terms {}
  foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [[$term getMTerm] getName] ne "CLK"} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated == "NULL"} {
      continue
    }
    set loads {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || ![string match fakeregfile_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set load [lindex $loads 0]
    dict set ::register_file_gate_macro [$inst getName] [[$load getInst] getName]
    dict set ::register_file_gate_pin [$inst getName] "[[$load getInst] getName]/[[$load getMTerm] getName]"
    lappend terms $term
  }
  return $terms
}

# One buffer at the middle of each register file's clock pins, which
# first join net. Each buffer comes back with its loads.
proc buffer_register_files {pins net cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  set pins_by_macro {}
  foreach term $pins {
    set owner [[$term getInst] getName]
    if {[dict exists $::register_file_gate_macro $owner]} {
      set owner [dict get $::register_file_gate_macro $owner]
    }
    dict lappend pins_by_macro $owner $term
  }

  set branch_buffers {}
  set index 0
  dict for {macro terms} $pins_by_macro {
    set loads {}
    set measured {}
    set x_sum 0.0
    set y_sum 0.0
    foreach term $terms {
      set box [$term getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set owner [[$term getInst] getName]
      lappend loads "$owner/[[$term getMTerm] getName]"
      if {[dict exists $::register_file_gate_pin $owner]} {
        lappend measured [dict get $::register_file_gate_pin $owner]
      } else {
        lappend measured "$owner/[[$term getMTerm] getName]"
      }
      $term connect $net
    }
    set location [list [expr {$x_sum / [llength $terms]}] [expr {$y_sum / [llength $terms]}]]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name regfile_clkbuf_$index -net_name regfile_clknet_$index]
    lappend branch_buffers [list [$block findInst [get_full_name $buffer]] $loads $measured]
    incr index
  }
  return $branch_buffers
}

# The register files' port gates (revision B0) each drive one clock pin of
# about 25 fF, which the RTL's smallest gate drives with some 300 ps of
# slew. Each size is tried on every such gate, smallest first, and the
# first whose worst slew at the register files' pins keeps the limit
# stays; the largest stands in where none does. A level without such
# gates is left as it is.
proc size_register_file_gates {cells slew_limit} {
  set block [ord::get_db_block]
  if {[dict size $::register_file_gate_macro] == 0} {
    return
  }
  set gates [lmap name [dict keys $::register_file_gate_macro] {$block findInst $name}]
  set pins [get_pins [dict values $::register_file_gate_pin]]
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    foreach gate $gates {
      $gate swapMaster $master
    }
    estimate_parasitics -placement
    set slew [worst_pin_slew $pins]
    if {$slew <= $slew_limit} {
      break
    }
  }
  puts [format "cts: %d register file gates are %s, worst slew %.1f ps at their pins" [llength $gates] $cell $slew]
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
      lassign $branch inst loads measured
      set pins [get_pins $measured]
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
# Hold repair with delay cells: HOLD_DELAY_CELLS names library cells that
# the platform's do-not-use list bars (the kit's hold buffers HB*xp67 fall
# under its *xp* pattern) and that hold repair may use. Setup repair and
# every other step keep the list. Without the variable nothing changes.
proc hold_delay_cells {} {
  if {![info exists ::env(HOLD_DELAY_CELLS)] || $::env(HOLD_DELAY_CELLS) eq ""} {
    return {}
  }
  set cells {}
  foreach name $::env(HOLD_DELAY_CELLS) {
    set found [get_lib_cells -quiet */$name]
    if {[llength $found] == 0} {
      error "hold repair: no library cell $name"
    }
    lappend cells {*}$found
  }
  return $cells
}

proc repair_hold_with_delay_cells {args} {
  set cells [hold_delay_cells]
  if {[llength $cells] > 0} {
    unset_dont_use $cells
  }
  set status [catch {repair_timing {*}$args} result]
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
  if {$status} {
    error $result
  }
  return $result
}

proc repair_hold_counted {margin} {
  set block [ord::get_db_block]
  set cells_before [llength [$block getInsts]]
  repair_hold_with_delay_cells -hold -hold_margin $margin
  set added [expr {[llength [$block getInsts]] - $cells_before}]
  puts "cts: hold repair added $added cells"
  return $added
}
