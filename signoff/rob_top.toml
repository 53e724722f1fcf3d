# ==========================================================================
# rob_top.toml : sign-off of the block top
# ==========================================================================

include = "signoff/rob_top.limits.toml"
design = "designs/rob_top.json"

[files]
synth = "build/rob_top/synth/rob_top.v"
def   = "build/rob_top/final.def"
gds   = "build/rob_top/final.gds"

# Register files
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Hardened slice
[[macro]]
name = "rob_slice"
lef  = "build/rob_slice/views/rob_slice.lef"
gds  = "build/rob_slice/views/rob_slice.gds"
lib  = { slow = "build/rob_slice/views/rob_slice_ss.lib", typical = "build/rob_slice/views/rob_slice_tt.lib", fast = "build/rob_slice/views/rob_slice_ff.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rob_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_top.shift.sdc"]

# Port budgets beyond the locked ones, as shares of the mode's period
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

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan, and the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in shift the second stage of each reset synchronizer takes its scan input, so the synchronizer is cut by design and the resets are not used while shifting"

# Ring and core handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_q*", "u_core_link.ack_q*", "u_sequencer.done_q*"]
reason = "four-phase request and acknowledge between ring_clk and clk, and the core-ready level"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.command_*", "u_core_link.copy_q*"]
reason = "clear command held by the ring side until acknowledged, and counter copy held while acknowledge is high"
