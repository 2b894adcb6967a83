include = "signoff/birch_sau.limits.toml"
design = "designs/birch_sau.json"

[files]
synth = "build/birch_sau/syn/birch_sau.v"
def = "build/birch_sau/layout/final.def"
gds = "build/birch_sau/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/birch_sau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/birch_sau_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "sau_part"
lef = "build/sau_part/views/sau_part.lef"
gds = "build/sau_part/layout/final.gds"
lib = { slow = "build/sau_part/views/sau_part_slow.lib", typical = "build/sau_part/views/sau_part_typ.lib", fast = "build/sau_part/views/sau_part_fast.lib" }

# scan ports carry no traffic in functional mode and keep the bundle port's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# tester timing in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement, so the RTL and the synthesised netlist carry the scan ports with the outputs tied low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside the slot, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI reset from outside the slot, taken at both edges by a synchroniser on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode each reset port drives every reset pin of its domain through reset_test_mux, so shift data never reaches a reset"
