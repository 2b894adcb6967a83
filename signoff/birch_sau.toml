include = "signoff/birch_sau.design.toml"
design = "designs/birch_sau.json"

[files]
synth = "build/birch_sau/syn/birch_sau.v"
def = "build/birch_sau/layout/final.def"
gds = "build/birch_sau/layout/final.gds"

# the project's own checks, each planted with a fault that it must report
[[fault]]
name = "scan_first_flop"
build = "tests/faults/scan_first_flop.sh"
command = "make check-scan"
says = "MISS  chain 0"
needs = ["build/sau_part/layout/final.v", "build/birch_sau/layout/final.v", "build/sau_part/layout/scan_chains.txt", "build/birch_sau/layout/scan_chains.txt"]

[[fault]]
name = "pulse_ready_reset"
patch = "tests/faults/pulse_ready_reset.patch"
command = "make check-xprop"
says = "MISS  pulse_ready: unknown"
needs = ["build/sau_part/syn/sau_part.v", "build/birch_sau/syn/birch_sau.v"]

# flat timing on the layout flow's own extraction, which the copy can rebuild from the final databases
[[fault]]
name = "sram_false_path"
patch = "tests/faults/sram_false_path.patch"
command = "make check-flat FLAT_TOP_NETLIST=build/birch_sau/layout/final.v FLAT_PART_NETLIST=build/sau_part/layout/final.v"
says = "MISS  func slow SRAM pins"
needs = ["build/birch_sau/layout/final.odb", "build/birch_sau/layout/final.v", "build/sau_part/layout/final.odb", "build/sau_part/layout/final.v", "build/sau_part/views/sau_part_slow.lib", "build/sau_part/views/sau_part_fast.lib", "build/sau_part/views/sau_part_typ.lib"]

