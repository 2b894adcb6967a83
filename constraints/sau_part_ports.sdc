# written by flow/port_environment.py from the routed top (final.def sha256 95a3da63741c) and its sign-off
# parasitics. Regenerate it with make port-environment.
# Each load and edge is the worse of that measurement and the include it replaced (final.def sha256 37f25e041a86).

# outputs: the top's wire and pins, the worst instance at slow with max RC and the least at fast with min RC;
# each maximum with 30% added and each minimum with 30% taken off, since the top's wires
# move with each layout of the partition
# (two successive tops differed by up to 25% on one group)
set_load -max 0.1872 [get_ports {rd_data*}]
set_load -min 0.0044 [get_ports {rd_data*}]
set_load -max 0.1426 [get_ports rd_valid]
set_load -min 0.0039 [get_ports rd_valid]
set_load -max 0.2342 [get_ports {res_i*}]
set_load -min 0.0035 [get_ports {res_i*}]
set_load -max 0.1784 [get_ports {res_pixel*}]
set_load -min 0.0063 [get_ports {res_pixel*}]
set_load -max 0.2868 [get_ports {res_q*}]
set_load -min 0.0077 [get_ports {res_q*}]
set_load -max 0.1749 [get_ports {res_valid*}]
set_load -min 0.0253 [get_ports {res_valid*}]
set_load -max 0.4049 [get_ports {scan_out*}]
set_load -min 0.0055 [get_ports {scan_out*}]
set_load -max 0.1351 [get_ports wr_done]
set_load -min 0.0269 [get_ports wr_done]

# inputs: the slowest edge over the four instances at slow with max RC, with 30% added and at most
# 98% of the top's data limit of 0.64 ns, and the fastest at fast with min RC, with
# 100% taken off, which leaves the driving cell with no outside load
# cfg_pitch: measured 0.337 ns at slow and 0.033 ns at fast, modelled 0.627 and 0.014 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {cfg_pitch*}]
set_load -max 0.0895 [get_ports {cfg_pitch*}]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {cfg_pitch*}]
set_load -min 0.0000 [get_ports {cfg_pitch*}]
# load_data: measured 0.345 ns at slow and 0.019 ns at fast, modelled 0.627 and 0.014 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {load_data*}]
set_load -max 0.0860 [get_ports {load_data*}]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {load_data*}]
set_load -min 0.0000 [get_ports {load_data*}]
# load_kind: measured 0.365 ns at slow and 0.021 ns at fast, modelled 0.627 and 0.022 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {load_kind*}]
set_load -max 0.0868 [get_ports {load_kind*}]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {load_kind*}]
set_load -min 0.0000 [get_ports {load_kind*}]
# load_lane: measured 0.342 ns at slow and 0.057 ns at fast, modelled 0.627 and 0.018 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {load_lane*}]
set_load -max 0.0894 [get_ports {load_lane*}]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {load_lane*}]
set_load -min 0.0000 [get_ports {load_lane*}]
# load_valid: measured 0.174 ns at slow and 0.033 ns at fast, modelled 0.627 and 0.017 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports load_valid]
set_load -max 0.0905 [get_ports load_valid]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports load_valid]
set_load -min 0.0000 [get_ports load_valid]
# load_window: measured 0.214 ns at slow and 0.060 ns at fast, modelled 0.627 and 0.019 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports load_window]
set_load -max 0.0888 [get_ports load_window]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports load_window]
set_load -min 0.0000 [get_ports load_window]
# load_word: measured 0.313 ns at slow and 0.044 ns at fast, modelled 0.627 and 0.014 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {load_word*}]
set_load -max 0.0893 [get_ports {load_word*}]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {load_word*}]
set_load -min 0.0000 [get_ports {load_word*}]
# op_pixel: measured 0.246 ns at slow and 0.039 ns at fast, modelled 0.627 and 0.015 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {op_pixel*}]
set_load -max 0.0867 [get_ports {op_pixel*}]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {op_pixel*}]
set_load -min 0.0000 [get_ports {op_pixel*}]
# op_valid: measured 0.230 ns at slow and 0.048 ns at fast, modelled 0.627 and 0.020 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {op_valid*}]
set_load -max 0.0881 [get_ports {op_valid*}]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {op_valid*}]
set_load -min 0.0000 [get_ports {op_valid*}]
# op_window: measured 0.205 ns at slow and 0.046 ns at fast, modelled 0.627 and 0.015 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {op_window*}]
set_load -max 0.0906 [get_ports {op_window*}]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {op_window*}]
set_load -min 0.0000 [get_ports {op_window*}]
# rst_n: measured 0.221 ns at slow and 0.051 ns at fast, modelled 0.627 and 0.016 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports rst_n]
set_load -max 0.0907 [get_ports rst_n]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports rst_n]
set_load -min 0.0000 [get_ports rst_n]
# scan_in: measured 0.295 ns at slow and 0.042 ns at fast, modelled 0.627 and 0.016 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {scan_in*}]
set_load -max 0.0895 [get_ports {scan_in*}]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {scan_in*}]
set_load -min 0.0000 [get_ports {scan_in*}]
# upd_addr: measured 0.200 ns at slow and 0.028 ns at fast, modelled 0.627 and 0.014 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {upd_addr*}]
set_load -max 0.0889 [get_ports {upd_addr*}]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {upd_addr*}]
set_load -min 0.0000 [get_ports {upd_addr*}]
# upd_clear: measured 0.186 ns at slow and 0.038 ns at fast, modelled 0.627 and 0.020 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports upd_clear]
set_load -max 0.0882 [get_ports upd_clear]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports upd_clear]
set_load -min 0.0000 [get_ports upd_clear]
# upd_i: measured 0.328 ns at slow and 0.019 ns at fast, modelled 0.627 and 0.015 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {upd_i*}]
set_load -max 0.0859 [get_ports {upd_i*}]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {upd_i*}]
set_load -min 0.0000 [get_ports {upd_i*}]
# upd_q: measured 0.287 ns at slow and 0.020 ns at fast, modelled 0.627 and 0.014 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {upd_q*}]
set_load -max 0.0852 [get_ports {upd_q*}]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports {upd_q*}]
set_load -min 0.0000 [get_ports {upd_q*}]
# upd_valid: measured 0.230 ns at slow and 0.040 ns at fast, modelled 0.339 and 0.020 ns
set_driving_cell -max -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports upd_valid]
set_load -max 0.0421 [get_ports upd_valid]
set_driving_cell -min -lib_cell sg13g2_buf_1 -pin X -input_transition_rise 0.0186 -input_transition_fall 0.0186 [get_ports upd_valid]
set_load -min 0.0000 [get_ports upd_valid]

# the fast models' own delay, which the minimum input delays take off so that hold keeps the budget at the pin
set fast_drive_delay 0.048
