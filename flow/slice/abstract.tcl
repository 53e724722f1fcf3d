# ==========================================================================
# abstract.tcl : rob_slice abstract for the top
# ==========================================================================

source [file dirname [info script]]/../common/open_stage.tcl

# Every layer up to M6 is closed over the slice, so the top routes over
# it on M7 only and reaches the pins at the edge.
file mkdir $::env(BUILD)/views
write_abstract_lef -bloat_occupied_layers $::env(BUILD)/views/rob_slice.lef
