kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# partition outline at 62% utilisation of the signed-off partition's routed
# cells (504,953 um2), with its six SRAMs and their keep-outs
[[goal]]
figure = "die_area_um2"
max = 1435000
