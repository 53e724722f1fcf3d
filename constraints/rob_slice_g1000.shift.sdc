# ==========================================================================
# rob_slice_g1000.shift.sdc : slice constraints of the 1 GHz grade in shift
# mode
# ==========================================================================

# Scan shift runs at 100 MHz in every grade
set clk_period  10000
set scan_enable 1

source [file join [file dirname [info script]] rob_slice.sdc]
