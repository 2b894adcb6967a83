# written by flow/port_environment.py from the routed top (final.def sha256 bff07d3bcc3d) and its sign-off
# parasitics. Regenerate it with make port-environment.
# Each load is the worse of that measurement and the include it replaced (final.def sha256 2b4682d073f8).

# outputs: the top's wire and pins, the worst instance at slow with max RC and the least at fast with min RC
set_load -max 0.1114 [get_ports {rd_data*}]
set_load -min 0.0063 [get_ports {rd_data*}]
set_load -max 0.0838 [get_ports rd_valid]
set_load -min 0.0245 [get_ports rd_valid]
set_load -max 0.1904 [get_ports {res_i*}]
set_load -min 0.0055 [get_ports {res_i*}]
set_load -max 0.1755 [get_ports {res_pixel*}]
set_load -min 0.0063 [get_ports {res_pixel*}]
set_load -max 0.1982 [get_ports {res_q*}]
set_load -min 0.0077 [get_ports {res_q*}]
set_load -max 0.1656 [get_ports {res_valid*}]
set_load -min 0.0361 [get_ports {res_valid*}]
set_load -max 0.2694 [get_ports {scan_out*}]
set_load -min 0.0055 [get_ports {scan_out*}]
set_load -max 0.1062 [get_ports wr_done]
set_load -min 0.0393 [get_ports wr_done]

# inputs: the slowest transition at the pins over the four instances at slow, in ns, timed only flat
#   cfg_pitch 1.119
#   load_data 1.144
#   load_kind 1.031
#   load_lane 1.024
#   load_valid 0.823
#   load_window 0.775
#   load_word 0.945
#   op_pixel 0.865
#   op_valid 0.875
#   op_window 0.843
#   rst_n 0.836
#   scan_in 0.814
#   upd_addr 0.661
#   upd_clear 0.738
#   upd_i 1.018
#   upd_q 1.006
#   upd_valid 0.159
