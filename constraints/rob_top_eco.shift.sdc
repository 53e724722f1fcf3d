# ==========================================================================
# rob_top_eco.shift.sdc : ECO top constraints in scan shift mode
# ==========================================================================

set clk_period      10000
set ring_clk_period 10000
set scan_enable     1

source [file join [file dirname [info script]] rob_top_eco.sdc]
