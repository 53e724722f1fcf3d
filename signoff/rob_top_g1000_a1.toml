# ==========================================================================
# rob_top_g1000_a1.toml : sign-off of the block top, 1 GHz grade, revision A1
# ==========================================================================

include = "signoff/rob_top_g1000.limits.toml"
design = "designs/rob_top_g1000_a1.json"

[files]
synth = "build/g1000/a1/rob_top/synth/rob_top.v"
def   = "build/g1000/a1/rob_top/final.def"
gds   = "build/g1000/a1/rob_top/final.gds"

# Register files
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Hardened slice of the grade, revision A1
[[macro]]
name = "rob_slice"
lef  = "build/g1000/a1/rob_slice/views/rob_slice.lef"
gds  = "build/g1000/a1/rob_slice/views/rob_slice.gds"
lib  = { slow = "build/g1000/a1/rob_slice/views/rob_slice_ss.lib", typical = "build/g1000/a1/rob_slice/views/rob_slice_tt.lib", fast = "build/g1000/a1/rob_slice/views/rob_slice_ff.lib" }
report = "build/signoff/rob_slice_g1000_a1/report.json"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rob_top_g1000.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_top_g1000.shift.sdc"]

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

# Reserved bits of the translation response, which the interface ignores
[[allow]]
what   = "unread_input"
names  = ["xlt_rsp_data[75]", "xlt_rsp_data[76]", "xlt_rsp_data[77]", "xlt_rsp_data[78]", "xlt_rsp_data[79]", "xlt_rsp_data[80]", "xlt_rsp_data[81]", "xlt_rsp_data[82]", "xlt_rsp_data[83]", "xlt_rsp_data[84]", "xlt_rsp_data[85]", "xlt_rsp_data[86]", "xlt_rsp_data[87]", "xlt_rsp_data[88]", "xlt_rsp_data[89]", "xlt_rsp_data[90]", "xlt_rsp_data[91]", "xlt_rsp_data[92]", "xlt_rsp_data[93]", "xlt_rsp_data[94]", "xlt_rsp_data[95]", "xlt_rsp_data[96]", "xlt_rsp_data[97]", "xlt_rsp_data[98]", "xlt_rsp_data[99]", "xlt_rsp_data[100]", "xlt_rsp_data[101]", "xlt_rsp_data[102]", "xlt_rsp_data[103]", "xlt_rsp_data[104]", "xlt_rsp_data[105]", "xlt_rsp_data[106]", "xlt_rsp_data[107]", "xlt_rsp_data[108]", "xlt_rsp_data[109]", "xlt_rsp_data[110]", "xlt_rsp_data[111]", "xlt_rsp_data[112]", "xlt_rsp_data[113]", "xlt_rsp_data[114]", "xlt_rsp_data[115]", "xlt_rsp_data[116]", "xlt_rsp_data[117]", "xlt_rsp_data[118]", "xlt_rsp_data[119]", "xlt_rsp_data[120]", "xlt_rsp_data[121]", "xlt_rsp_data[122]", "xlt_rsp_data[123]", "xlt_rsp_data[124]", "xlt_rsp_data[125]", "xlt_rsp_data[126]", "xlt_rsp_data[127]"]
reason = "bits [127:75] of the translation response are reserved and ignored by the interface"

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
reason = "clear command loaded only as the request rises, after the core has dropped its acknowledge, and held until acknowledged, through a ring reset too, and counter copy held while acknowledge is high"
