# ==========================================================================
# pins.tcl : ordered pin rows on the die edges
# ==========================================================================

# Port bits in the given order of buses, each bus from bit 0 up
proc ordered_pins {block buses} {
  set names {}
  foreach bus $buses {
    set bits {}
    foreach bterm [$block getBTerms] {
      regexp {^([^\[]+)} [$bterm getName] -> base
      if {$base == $bus} {
        lappend bits [$bterm getName]
      }
    }
    if {$bits == ""} {
      error "pins: no port $bus"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# One row of pins along an edge, from start in steps of step (um). On the
# north and south edges the position is x, on the east and west edges y.
proc place_pin_row {names layer edge start step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDefUnits]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set depth 0.192
  set position $start
  foreach name $names {
    switch $edge {
      north {
        set location [list $position [expr {$height - $depth / 2}]]
        set size [list 0.024 $depth]
      }
      south {
        set location [list $position [expr {$depth / 2}]]
        set size [list 0.024 $depth]
      }
      east {
        set location [list [expr {$width - $depth / 2}] $position]
        set size [list $depth 0.024]
      }
      west {
        set location [list [expr {$depth / 2}] $position]
        set size [list $depth 0.024]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
