create_clock -name clk -period 6.666 [get_ports clk]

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

# scan and test controls are held low in functional use
set_case_analysis 0 [get_ports {scan_en test_mode}]

# spine side: the clock and test controls, then each data group's edges and each output's load from the routed top
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
source constraints/sau_part_ports.sdc
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# operations, loads, bank updates, configuration and the registered reset
set_input_delay {*}$outside -max 4.0 [get_ports {op_* load_* upd_* cfg_* rst_n}]
set_input_delay {*}$outside -min [expr {-$fast_drive_delay}] [get_ports {op_* load_* upd_* cfg_* rst_n}]

# lane results and bank reads
set_output_delay {*}$outside -max 4.0 [get_ports {res_valid* res_pixel* res_i* res_q* rd_data* wr_done}]
# the top registers these outputs beside its pins with nothing but wire between, so the partition holds them 0.1 ns
# longer and leaves the top's side that much of the hold check
set_output_delay {*}$outside -min -0.1 [get_ports {res_valid* res_pixel* res_i* res_q* rd_data* wr_done}]

# rd_valid enables the tile stage's clock gate, whose clock arrives about 0.6 ns early
set_output_delay {*}$outside -max 4.8 [get_ports rd_valid]
set_output_delay {*}$outside -min 0.0 [get_ports rd_valid]

# scan ports carry no traffic here, and their top side reaches the slot's scan ports, which keep 3.0 ns outside
set_input_delay {*}$outside -max 4.5 [get_ports scan_in*]
set_input_delay {*}$outside -min [expr {-$fast_drive_delay}] [get_ports scan_in*]
set_output_delay {*}$outside -max 4.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
