# ==========================================================================
# rob_top_eco.func.sdc : ECO top constraints in functional mode
# ==========================================================================

set clk_period      1176
set ring_clk_period 5000
set scan_enable     0

source [file join [file dirname [info script]] rob_top_eco.sdc]
