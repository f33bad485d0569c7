kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "die_area_um2"
max = 18000

[power]
macro_mw = { fakeram7_64x256 = 2.78, fakeregfile_64x64 = 1.11, fakeregfile_32x46 = 1.11 }
