# ==========================================================================
# rob_slice.shift.sdc : slice constraints in scan shift mode
# ==========================================================================

set clk_period  10000
set scan_enable 1

source [file join [file dirname [info script]] rob_slice.sdc]
