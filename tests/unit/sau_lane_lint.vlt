`verilator_config

// the SRAM models and the shared package are not the lane's to change
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule UNUSEDPARAM -file "*/rtl/birch_sau_pkg.sv"

// low product bits that the arithmetic drops on purpose
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sau_lane_index.sv" -match "*'product'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sau_lane_interp.sv" -match "*'sum_*'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sau_lane_rotate.sv" -match "*'sum_*'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/sau_lane_sqrt.sv" -match "*'remainder_last'*"
