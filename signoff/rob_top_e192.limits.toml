kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 1.4 }

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["xlt_req_*", "xlt_rsp_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["err_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[goal]]
figure = "bench_accept_per_cycle"
min = 1.0

[[goal]]
figure = "bench_release_per_cycle"
min = 0.99

[[goal]]
figure = "bench_head_latency_cycles"
max = 10

[[goal]]
figure = "bench_chain_gap_cycles"
max = 2

[[goal]]
figure = "power_mw"
max = 83.2

[[goal]]
figure = "die_area_um2"
max = 43525
