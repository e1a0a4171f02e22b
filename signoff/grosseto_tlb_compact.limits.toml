kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.6, fakeram7_128x64 = 1.0, fakeram7_64x28 = 0.3, fakeram7_64x21 = 0.3 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.026]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["req*", "rsp*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["axi_*", "cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_hits_per_cycle"
min = 3.96

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "walk_occupancy_cycles"
value = "bench_miss_interval_cycles * bench_walkers"
max = 432

# the compact derivative: 72% starting utilization, 3:2, long sides north and south
# (die 291.168 x 194.13 um, 56,524 um2)
[[goal]]
figure = "die_area_um2"
min = 56500
max = 56550
