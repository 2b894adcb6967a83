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

# the project's own checks of the change, each planted with a fault that it must report
[[fault]]
name = "eco_flop_unlisted"
build = "tests/faults/eco_flop_unlisted.sh"
command = "make check-scan-eco"
says = "MISS  2 spare flops in use, 1 listed out of scan, spare_2_sdfrbp_1_0 not listed"
needs = ["build/birch_sau-eco/layout/final.def", "build/birch_sau-eco/layout/final.v", "build/birch_sau/layout/scan_chains.txt", "build/sau_part/layout/final.v", "build/sau_part/layout/scan_chains.txt"]

[[fault]]
name = "moved_cell"
build = "python3 tests/faults/moved_cell_gds.py build/birch_sau-eco/final/birch_sau.gds build/birch_sau-eco/final/birch_sau.gds"
command = "make check-masks"
says = "MISS  masks: base layer"
needs = ["build/birch_sau/final/birch_sau.gds", "build/birch_sau-eco/final/birch_sau.gds"]
