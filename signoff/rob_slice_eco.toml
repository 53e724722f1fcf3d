# ==========================================================================
# rob_slice_eco.toml : sign-off of the slice's ECO revision
# ==========================================================================

include = "signoff/rob_slice.limits.toml"
design = "designs/rob_slice.json"

[files]
synth = "build/rob_slice/synth/rob_slice.v"
def   = "build/rob_slice_eco/final.def"
gds   = "build/rob_slice_eco/final.gds"

# Register files
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rob_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_slice.shift.sdc"]

# The ECO leaves the slice as it is, so its layout equals the base one
# byte for byte, and sign-off refuses a DEF start that equals the final
# layout. The base netlist is the start, which holds the port list, the
# netlist, the logic and the clock tree. Placement, pins, pin order and
# outline are compared with the base layout by the project's target check.
[frozen]
start  = "build/rob_slice/final.v"
keep   = ["ports", "netlist", "logic", "clock_tree"]
reason = "the ECO changes only the top; the slice is the base slice"

# Share of the base instances that the ECO adds or resizes. Moves need a
# placed start, which the netlist is not; the project's target check
# compares the placements.
[[goal]]
figure = "eco_changed_share"
value  = "(cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max    = 0.05

# Port budgets against the top's spine registers, as shares of the mode's period
[[timing.port]]
name       = "*"
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = ["rst_n", "alloc_*", "now_age", "rsp_*", "rel_*", "err_credit", "clear_*", "tag_*", "entry_freed", "fault_seen"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Scan ports carry data only in shift mode; in func they get 90% of the cycle inside
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"
