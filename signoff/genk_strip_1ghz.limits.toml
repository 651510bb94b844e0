# ----------------------------------------------------------------------
# genk_strip_1ghz.limits.toml    Partition limits, 1 GHz speed grade
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 20400

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "die_area_um2"
max = 8398.1
