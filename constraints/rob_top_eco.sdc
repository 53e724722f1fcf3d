# ==========================================================================
# rob_top_eco.sdc : top constraints with the ECO revision's budgets
# ==========================================================================

set xlt_share 0.52
set dma_share 0.50

source [file join [file dirname [info script]] rob_top.sdc]
