kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["cap_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["post_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_max_drain_cycles"
max = 10000

[[goal]]
figure = "bench_min_records_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 175050
