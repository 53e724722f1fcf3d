# ==========================================================================
# rob_slice_g1000_a1.toml : sign-off of the slice, 1 GHz grade, revision A1
# ==========================================================================

include = "signoff/rob_slice_g1000.limits.toml"
design = "designs/rob_slice_g1000_a1.json"

[files]
synth = "build/g1000/a1/rob_slice/synth/rob_slice.v"
def   = "build/g1000/a1/rob_slice/final.def"
gds   = "build/g1000/a1/rob_slice/final.gds"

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
sdc  = ["constraints/rob_slice_g1000.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_slice_g1000.shift.sdc"]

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
