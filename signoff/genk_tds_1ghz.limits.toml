# ----------------------------------------------------------------------
# genk_tds_1ghz.limits.toml      Top-level limits, 1 GHz grade of the next stepping
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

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

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.556]

[[timing.port]]
name = ["cnv_*"]
modes = ["func"]
output_ns = [0.0, 0.611]

[[timing.port]]
name = ["emit_*"]
modes = ["func"]
output_ns = [0.0, 0.556]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_events_per_cycle"
min = 4.0

[[goal]]
figure = "bench_conversion_interval_cycles"
max = 20.0

[[goal]]
figure = "die_area_um2"
max = 112490.0
