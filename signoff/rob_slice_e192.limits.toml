kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 1.4, fakeregfile_64x64 = 0.8 }

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[goal]]
figure = "power_mw"
max = 17.3

[[goal]]
figure = "die_area_um2"
max = 6415
