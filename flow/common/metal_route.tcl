# ==========================================================================
# metal_route.tcl : routing of a change's nets around held wiring
# ==========================================================================

source [file dirname [info script]]/platform.tcl

# Every net that the change leaves alone is special here, with its shapes
# as drawn, so the router treats them as fixed and routes the rest
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(SCRATCH_DEF)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr routed
  }
}

# New wires stay below the held layers
if {$routed > 0} {
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
  global_route -verbose
  detailed_route -output_drc $::env(BUILD)/reports/[file rootname [file tail $::env(ROUTED_DEF)]]_drc.rpt -verbose 1
}
puts "metal_route: $routed nets routed"
write_def $::env(ROUTED_DEF)
