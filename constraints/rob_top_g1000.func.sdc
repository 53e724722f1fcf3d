# ==========================================================================
# rob_top_g1000.func.sdc : top constraints of the 1 GHz grade in functional
# mode
# ==========================================================================

set clk_period      1000
set ring_clk_period 5000
set scan_enable     0

# The crossing and reset bounds follow the grade's core period
set core_period 1000

source [file join [file dirname [info script]] rob_top.sdc]
