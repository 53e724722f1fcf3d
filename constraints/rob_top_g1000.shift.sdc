# ==========================================================================
# rob_top_g1000.shift.sdc : top constraints of the 1 GHz grade in shift mode
# ==========================================================================

# Scan shift runs at 100 MHz in every grade
set clk_period      10000
set ring_clk_period 10000
set scan_enable     1

# The crossing and reset bounds follow the grade's core period
set core_period 1000

source [file join [file dirname [info script]] rob_top.sdc]
