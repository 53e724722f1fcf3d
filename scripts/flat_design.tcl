# ==========================================================================
# flat_design.tcl : both levels linked and annotated at one corner
# ==========================================================================

# The caller loads the platform, sets corner and defines fail

# --------------------------------------------------------------------------
# Netlists and parasitics
# --------------------------------------------------------------------------

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(DESIGN)]} {
  fail "$::env(DESIGN) does not link"
}

read_spef $::env(TOP_SPEF)
set blocks 0
foreach {instance spef} $::env(BLOCK_SPEFS) {
  if {[get_cells -quiet $instance] == ""} {
    fail "no instance $instance"
  }
  read_spef -path $instance $spef
  incr blocks
}

# Drivers of nets without loads, such as unused register file outputs,
# need no parasitics and are left out of the count
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "no count of unannotated drivers"
}
set missing {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name == "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin == "" ? "" : [get_nets -quiet -of_objects $pin]}]
  set loads 0
  if {$net != ""} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
set annotation_line [format "%d drivers unannotated, %d of them without loads, %d partly annotated" \
  $listed $unloaded $partial]
puts "flat_timing: $annotation_line"
if {[llength $missing] > 0 || $partial > 0} {
  fail "[llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]"
}
