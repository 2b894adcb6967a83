create_clock -name clk -period 20.0 [get_ports clk]

set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# clock transition: an edge slower than this costs a flop more clock-to-output and setup than the hold uncertainty, at
# slow and at fast (Slew limits, Clock edges)
set_max_transition 0.18 -clock_path [all_clocks]
# data transition: an edge slower than this costs a gate more than the setup uncertainty at slow (Slew limits, Data edges)
set_max_transition 0.64 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode: scan enabled, clock gates open and the reset straight from its pin
set_case_analysis 1 [get_ports {scan_en test_mode}]

# spine side: the clock and test controls, then each data group's edges and each output's load from the routed top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
source constraints/sau_part_ports.sdc
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains and data ports
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in* op_* load_* upd_* cfg_*}]
set_input_delay {*}$outside -min [expr {-$fast_drive_delay}] [get_ports {scan_in* op_* load_* upd_* cfg_*}]
set_output_delay {*}$outside -max 8.0 [get_ports {scan_out* res_* rd_* wr_done}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out* res_* rd_* wr_done}]

# in test mode rst_n comes from the slot's reset port without a register and drives every reset pin here, so it is bounded instead of timed to a clock
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# no hold relation exists for an asynchronous input
set_false_path -hold -from [get_ports rst_n]
