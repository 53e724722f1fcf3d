# ==========================================================================
# rob_slice.func.sdc : slice constraints in functional mode
# ==========================================================================

set clk_period  1176
set scan_enable 0

source [file join [file dirname [info script]] rob_slice.sdc]
