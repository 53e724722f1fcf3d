# ==========================================================================
# write_spef.tcl : extracted parasitics of a routed database
# ==========================================================================

source [file dirname [info script]]/../flow/common/platform.tcl

read_db $::env(DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
