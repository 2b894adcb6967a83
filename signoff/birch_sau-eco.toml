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
