# ==========================================================================
# picture.tcl : layout picture of a placed DEF
# ==========================================================================

source [file dirname [info script]]/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Cells and macros, without the supply grid, at a fixed scale over the die
set width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set resolution [expr {$die_x1 / $width}]
save_image -area [list 0 0 $die_x1 $die_y1] -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)

# Outlines of the spare islands in pixels, for the picture's markings
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_i[0-9]+)_} [$inst getName] -> island]} {
    set box [$inst getBBox]
    if {[dict exists $islands $island]} {
      lassign [dict get $islands $island] x0 y0 x1 y1
      dict set islands $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set out [open [file rootname $::env(PICTURE)].islands w]
dict for {island box} $islands {
  lassign $box x0 y0 x1 y1
  puts $out [format "%s %d %d %d %d" $island \
    [expr {round($x0 / double($dbu) / $resolution)}] [expr {round(($die_y1 - $y1 / double($dbu)) / $resolution)}] \
    [expr {round($x1 / double($dbu) / $resolution)}] [expr {round(($die_y1 - $y0 / double($dbu)) / $resolution)}]]
}
close $out

# Used spares in pixels, where a change names them
if {[info exists ::env(USED_SPARES)]} {
  set channel [open $::env(USED_SPARES)]
  set out [open [file rootname $::env(PICTURE)].used w]
  foreach line [split [read $channel] "\n"] {
    set name [lindex $line 0]
    if {$name == ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "picture: no spare $name in the layout"
    }
    set box [$inst getBBox]
    puts $out [format "%s %d %d" $name \
      [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $resolution)}] \
      [expr {round(($die_y1 - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / $resolution)}]]
  }
  close $channel
  close $out
}
