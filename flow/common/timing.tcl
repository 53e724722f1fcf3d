# ==========================================================================
# timing.tcl : wire models and cells kept out of repair
# ==========================================================================

# Derates and uncertainty come with the constraints
source $platform_dir/setRC.tcl

# Clock nets are routed on M5, not the platform's averaged clock value
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
