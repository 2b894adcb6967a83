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

[[fault]]
name = "moved_cell"
build = "python3 tests/faults/moved_cell_gds.py build/birch_sau-eco/final/birch_sau.gds build/birch_sau-eco/final/birch_sau.gds"
command = "make check-masks"
says = "MISS  masks: base layer"
needs = ["build/birch_sau/final/birch_sau.gds", "build/birch_sau-eco/final/birch_sau.gds"]
