# ==========================================================================
# rob_top_g1000.sdc : top constraints of the 1 GHz grade, as the layout flow
# reads them
# ==========================================================================

# The grade differs from the base only in the core period; the ring stays
# at 200 MHz. Read alone, the base file then times the functional clocks
# with scan_en free.
set clk_period      1000
set ring_clk_period 5000

# The crossing and reset bounds follow the grade's core period
set core_period 1000

source [file join [file dirname [info script]] rob_top.sdc]
