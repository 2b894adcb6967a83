# written by flow/port_environment.py from the routed top (final.def sha256 2b4682d073f8) and its sign-off
# parasitics. Regenerate it with make port-environment.

# outputs: the top's wire and pins, the worst instance at slow with max RC and the least at fast with min RC
set_load -max 0.0958 [get_ports {rd_data*}]
set_load -min 0.0077 [get_ports {rd_data*}]
set_load -max 0.0601 [get_ports rd_valid]
set_load -min 0.0252 [get_ports rd_valid]
set_load -max 0.1904 [get_ports {res_i*}]
set_load -min 0.0061 [get_ports {res_i*}]
set_load -max 0.1755 [get_ports {res_pixel*}]
set_load -min 0.0063 [get_ports {res_pixel*}]
set_load -max 0.1747 [get_ports {res_q*}]
set_load -min 0.0077 [get_ports {res_q*}]
set_load -max 0.1656 [get_ports {res_valid*}]
set_load -min 0.0877 [get_ports {res_valid*}]
set_load -max 0.0256 [get_ports {scan_out*}]
set_load -min 0.0055 [get_ports {scan_out*}]
set_load -max 0.0770 [get_ports wr_done]
set_load -min 0.0458 [get_ports wr_done]

# inputs: the slowest transition at the pins over the four instances at slow, in ns, timed only flat
#   cfg_pitch 0.914
#   load_data 1.111
#   load_kind 1.103
#   load_lane 1.027
#   load_valid 0.500
#   load_window 0.914
#   load_word 1.037
#   op_pixel 0.895
#   op_valid 0.950
#   op_window 0.859
#   rst_n 0.944
#   scan_in 0.674
#   upd_addr 0.669
#   upd_clear 0.823
#   upd_i 1.086
#   upd_q 0.989
#   upd_valid 0.266
