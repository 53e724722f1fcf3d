# ==========================================================================
# rob_slice_g1000.sdc : slice constraints of the 1 GHz grade, as the layout
# flow reads them
# ==========================================================================

# The grade differs from the base only in the core period. Read alone, the
# base file then times the functional clock with scan_en free.
set clk_period 1000

source [file join [file dirname [info script]] rob_slice.sdc]
