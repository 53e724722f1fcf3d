# ==========================================================================
# spares.tcl : spare cell islands for metal-only changes
# ==========================================================================

# Island rows, cell by cell: kind, master, count. Every island holds the
# same cells in the same order, three rows of at most 2.7 um, so that a
# change finds the same gates wherever it lands.
set spare_rows {
  {ff SDFHx1_ASAP7_75t_R 2}
  {nand2 NAND2x1_ASAP7_75t_R 2 nor2 NOR2x1_ASAP7_75t_R 2 aoi21 AOI21x1_ASAP7_75t_R 1
   oai21 OAI21x1_ASAP7_75t_R 1 inv INVx1_ASAP7_75t_R 1 tielo TIELOx1_ASAP7_75t_R 1}
  {xor2 XOR2x1_ASAP7_75t_R 1 bufa BUFx2_ASAP7_75t_R 1 bufb BUFx4_ASAP7_75t_R 1
   inv INVx1_ASAP7_75t_R 2 tielo TIELOx1_ASAP7_75t_R 1}
}
# Revision B0 holds two AOI21 and two OAI21 in every island
# (SPARE_COMPLEX_PAIRS=1), the second of each in the third row in place
# of one of its inverters, since a change's cones take them first
if {[info exists ::env(SPARE_COMPLEX_PAIRS)] && $::env(SPARE_COMPLEX_PAIRS) == 1} {
  lset spare_rows 2 {xor2 XOR2x1_ASAP7_75t_R 1 bufa BUFx2_ASAP7_75t_R 1 bufb BUFx4_ASAP7_75t_R 1
                     aoi21 AOI21x1_ASAP7_75t_R 1 oai21 OAI21x1_ASAP7_75t_R 1 inv INVx1_ASAP7_75t_R 1
                     tielo TIELOx1_ASAP7_75t_R 1}
}
set spare_island_width 2.7
set spare_macro_halo   1.0

# Levels of the core's rows, lowest first: y, top, orientation, site
# width, and the row segments' x ranges, since macros cut rows in pieces
proc spare_core_rows {block} {
  set levels [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $levels $y]} {
      dict set levels $y [list $y [$box yMax] [$row getOrient] [[$row getSite] getWidth] {}]
    }
    set level [dict get $levels $y]
    lset level 4 [concat [lindex $level 4] [list [list [$box xMin] [$box xMax]]]]
    dict set levels $y $level
  }
  set rows {}
  foreach y [lsort -integer [dict keys $levels]] {
    lappend rows [dict get $levels $y]
  }
  return $rows
}

# Blocked x ranges of each level: fixed cells, macros with their halo,
# placement blockages, and islands placed so far
proc spare_blocked_ranges {block rows halo} {
  set blocked [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[$inst isBlock] ? $halo : 0}]
    set x0 [expr {[$box xMin] - $grow}]
    set x1 [expr {[$box xMax] + $grow}]
    set y0 [expr {[$box yMin] - $grow}]
    set y1 [expr {[$box yMax] + $grow}]
    set index 0
    foreach row $rows {
      if {[lindex $row 1] > $y0 && [lindex $row 0] < $y1} {
        dict lappend blocked $index [list $x0 $x1]
      }
      incr index
    }
  }

  # Placement blockages, partial ones too
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set index 0
    foreach row $rows {
      if {[lindex $row 1] > [$box yMin] && [lindex $row 0] < [$box yMax]} {
        dict lappend blocked $index [list [$box xMin] [$box xMax]]
      }
      incr index
    }
  }
  return $blocked
}

# Free x spans of one level
proc spare_level_spans {row blocked index} {
  set ranges {}
  if {[dict exists $blocked $index]} {
    set ranges [lsort -integer -index 0 [dict get $blocked $index]]
  }
  set spans {}
  foreach segment [lindex $row 4] {
    lassign $segment lo hi
    set start $lo
    foreach range $ranges {
      lassign $range x0 x1
      if {$x1 <= $start || $x0 >= $hi} {
        continue
      }
      if {$x0 > $start} {
        lappend spans [list $start $x0]
      }
      set start [expr {max($start, $x1)}]
    }
    if {$start < $hi} {
      lappend spans [list $start $hi]
    }
  }
  return $spans
}

# Spans free in both lists
proc spare_span_overlap {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set lo [expr {max([lindex $a 0], [lindex $b 0])}]
      set hi [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$hi > $lo} {
        lappend result [list $lo $hi]
      }
    }
  }
  return $result
}

# Left edge of the nearest free span of the given width in a band of
# levels starting at row index, or "" where there is none. Every level's
# sites start at x = 0.
proc spare_free_x {rows blocked first count target_x width} {
  set spans {}
  for {set index $first} {$index < $first + $count} {incr index} {
    set level_spans [spare_level_spans [lindex $rows $index] $blocked $index]
    if {$index == $first} {
      set spans $level_spans
    } else {
      set spans [spare_span_overlap $spans $level_spans]
    }
  }
  set site [lindex [lindex $rows $first] 3]

  set best ""
  foreach span $spans {
    lassign $span x0 x1
    set first_site [expr {$site * int(ceil(double($x0) / $site))}]
    set last_site  [expr {$site * int(floor(double($x1 - $width) / $site))}]
    if {$last_site < $first_site} {
      continue
    }
    set x [expr {$site * int(round(double($target_x - $width / 2) / $site))}]
    set x [expr {min(max($x, $first_site), $last_site)}]
    if {$best == "" || abs($x + $width / 2 - $target_x) < abs($best + $width / 2 - $target_x)} {
      set best $x
    }
  }
  return $best
}

# Nearest free place of an island to a target, as a row index and x
proc spare_island_place {rows blocked target_x target_y width height_rows} {
  set best ""
  set best_distance 0
  set count [llength $rows]
  for {set index 0} {$index + $height_rows <= $count} {incr index} {
    set row [lindex $rows $index]
    set y [expr {[lindex $row 0] + ([lindex [lindex $rows [expr {$index + $height_rows - 1}]] 1] - [lindex $row 0]) / 2.0}]
    set dy [expr {abs($y - $target_y)}]
    if {$best != "" && $dy >= $best_distance} {
      continue
    }
    set x [spare_free_x $rows $blocked $index $height_rows $target_x $width]
    if {$x == ""} {
      continue
    }
    set centre [expr {$x + $width / 2.0}]
    set distance [expr {hypot($centre - $target_x, $y - $target_y)}]
    if {$best == "" || $distance < $best_distance} {
      set best [list $index $x]
      set best_distance $distance
    }
  }
  return $best
}

# Create one island with its lower left corner at row index and x. Inputs
# go to the island's tie cells, each serving its own row, and the first
# also the flip-flops' D. Spare flip-flops are clocked, enabled for
# scan and stitched as the design's registers are.
proc spare_island_create {block rows index x island clock_net scan_enable} {
  global spare_rows
  set db_handle [ord::get_db]
  set name [format "spare_i%02d" $island]
  set counts [dict create]
  set row_insts {}
  set created {}

  set row_number 0
  foreach cells $spare_rows {
    set row [lindex $rows [expr {$index + $row_number}]]
    set cursor $x
    set insts {}
    foreach {kind master_name count} $cells {
      set master [$db_handle findMaster $master_name]
      if {$master == "NULL"} {
        error "spares: no master $master_name"
      }
      for {set copy 0} {$copy < $count} {incr copy} {
        set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$number]
        $inst setOrient [lindex $row 2]
        $inst setLocation $cursor [lindex $row 0]
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + [$master getWidth]}]
        lappend insts [list $kind $inst]
        lappend created $inst
      }
    }
    lappend row_insts $insts
    incr row_number
  }

  # Tie nets
  set ties {}
  set tie_number 0
  foreach insts $row_insts {
    foreach member $insts {
      if {[lindex $member 0] == "tielo"} {
        set net [odb::dbNet_create $block ${name}_tie_$tie_number]
        [[lindex $member 1] findITerm L] connect $net
        lappend ties $net
        incr tie_number
      }
    }
  }
  set row_number 0
  foreach insts $row_insts {
    set tie [lindex $ties [expr {min(max($row_number - 1, 0), [llength $ties] - 1)}]]
    foreach member $insts {
      lassign $member kind inst
      if {$kind == "tielo"} {
        continue
      }
      if {$kind == "ff"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $tie
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect $tie
        }
      }
      $inst setDoNotTouch 1
    }
    incr row_number
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  return $created
}

# Islands at the given targets, each moved to the nearest free place clear
# of the excluded x windows. Returns the island centres.
proc insert_spare_islands {targets excluded listing} {
  global spare_rows spare_island_width spare_macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [$block findNet scan_en]
  if {$clock_net == "NULL" || $scan_enable == "NULL"} {
    error "spares: no clk or scan_en net"
  }

  set rows [spare_core_rows $block]
  set blocked [spare_blocked_ranges $block $rows [expr {round($spare_macro_halo * $dbu)}]]
  set width [expr {round($spare_island_width * $dbu)}]
  set height_rows [llength $spare_rows]
  foreach window $excluded {
    set range [list [expr {round([lindex $window 0] * $dbu)}] [expr {round([lindex $window 1] * $dbu)}]]
    for {set index 0} {$index < [llength $rows]} {incr index} {
      dict lappend blocked $index $range
    }
  }

  set out [open $listing w]
  puts $out "# island target_x target_y x y (um)"
  set centres {}
  set island 0
  foreach target $targets {
    lassign $target target_x target_y
    set place [spare_island_place $rows $blocked [expr {round($target_x * $dbu)}] [expr {round($target_y * $dbu)}] \
      $width $height_rows]
    if {$place == ""} {
      error "spares: no free place for an island near $target_x $target_y"
    }
    lassign $place index x
    spare_island_create $block $rows $index $x $island $clock_net $scan_enable

    # The island blocks its rows for the next ones
    for {set row 0} {$row < $height_rows} {incr row} {
      dict lappend blocked [expr {$index + $row}] [list $x [expr {$x + $width}]]
    }
    set y [lindex [lindex $rows $index] 0]
    set centre_x [expr {($x + $width / 2.0) / $dbu}]
    set centre_y [expr {($y + ([lindex [lindex $rows [expr {$index + $height_rows - 1}]] 1] - $y) / 2.0) / $dbu}]
    lappend centres [list $centre_x $centre_y]
    puts $out [format "spare_i%02d %8.3f %8.3f %8.3f %8.3f" $island $target_x $target_y $centre_x $centre_y]
    incr island
  }
  close $out
  global_connect
  puts "spares: [llength $centres] islands"
  return $centres
}

# Targets on a grid of columns and rows inside a rectangle, centred in
# their cells
proc spare_grid {x0 y0 x1 y1 columns rows} {
  set targets {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list [expr {$x0 + ($x1 - $x0) * ($column + 0.5) / $columns}] \
                            [expr {$y0 + ($y1 - $y0) * ($row + 0.5) / $rows}]]
    }
  }
  return $targets
}
