kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["bundle_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["pulse_*", "tile_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "parallel_updates_per_lane"
value = "bench_parallel_updates_per_cycle / bench_lanes"
min = 1.0

[[goal]]
figure = "bench_spread_updates_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 40

# outline: one rectangle within 7 mm2, macros included; at 62% partition
# utilisation the measured design would need more, so the 7 mm2 bound holds
[[goal]]
figure = "die_area_um2"
max = 7000000
