include = "signoff/birch_sau.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/birch_sau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/birch_sau_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# one view a corner serves every mode, so shift mode is timed with the functional views, which differ from the
# shift views only at rst_n, where the functional view has a register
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
reason = "AXI reset from outside the slot, asserted and released through a two-stage synchroniser on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n drives every reset pin of the core domain and the partitions through reset_test_mux, so shift data never reaches a reset"

[[allow]]
what = "unread_input"
names = ["bundle_data[13]", "bundle_data[14]", "bundle_data[15]", "bundle_data[29]", "bundle_data[30]", "bundle_data[31]", "bundle_data[45]", "bundle_data[46]", "bundle_data[47]", "bundle_data[61]", "bundle_data[62]", "bundle_data[63]", "bundle_data[77]", "bundle_data[78]", "bundle_data[79]", "bundle_data[93]", "bundle_data[94]", "bundle_data[95]", "bundle_data[109]", "bundle_data[110]", "bundle_data[111]", "bundle_data[125]", "bundle_data[126]", "bundle_data[127]"]
reason = "bits 15:13 of every lane operation are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register has a writable bit in byte 3; the tile origins hold 24 bits and read back sign-extended"

[[coverage.exclude]]
module = "sau_sweep"
text = ["default: begin"]
reason = "the state register only ever holds the six coded states, so no input reaches the codes 6 and 7"

[[coverage.exclude]]
module = "sau_axi_regs"
text = ["end else if (ev_accept) begin"]
reason = "the accept captures are clocked through a gate enabled by ev_accept or perf_clear, so out of reset their clock never ticks with both low"

[[coverage.exclude]]
module = "sau_axi_regs"
text = ["end else if (perf_clear) begin"]
reason = "the write captures are clocked through a gate enabled by a bank write or perf_clear, so out of reset their clock never ticks with both low"

[[coverage.exclude]]
module = "sau_pulse_decoder"
text = ["end else if (transfer) begin"]
reason = "pulse_ready rises in HEADER only for a presented header, and the port rule keeps pulse_valid high until that header transfers, so a ready header beat always transfers"
