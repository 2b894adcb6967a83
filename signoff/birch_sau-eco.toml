include = "signoff/birch_sau.design.toml"
name = "birch_sau-eco"
design = "designs/birch_sau-eco.json"

[files]
synth = "build/birch_sau-eco/syn/birch_sau.v"
def = "build/birch_sau-eco/layout/final.def"
gds = "build/birch_sau-eco/layout/final.gds"

[frozen]
start = "build/birch_sau/layout/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_2_sdfrbp_1_0", "spare_34_sdfrbp_1_0"]
reason = "the two spare flops that hold STATUS.STALLED and its clear request join the clock tree as sinks: spare_34_sdfrbp_1_0 on the clk leaf of tile_done and pulse_error, spare_2_sdfrbp_1_0 on the axi_clk leaf of the other clear requests; no tree cell is added, moved or resized"
