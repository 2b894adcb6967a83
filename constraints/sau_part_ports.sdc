# written by flow/port_environment.py from the routed top (final.def sha256 1892513474c0) and its sign-off
# parasitics. Regenerate it with make port-environment.
# Each load is the worse of that measurement and the include it replaced (final.def sha256 eb7624ab594f).

# outputs: the top's wire and pins, the worst instance at slow with max RC and the least at fast with min RC;
# each maximum with 30% added and each minimum with 30% taken off, since the top's wires
# move with each layout of the partition
# (two successive tops differed by up to 25% on one group)
set_load -max 0.1535 [get_ports {rd_data*}]
set_load -min 0.0046 [get_ports {rd_data*}]
set_load -max 0.1426 [get_ports rd_valid]
set_load -min 0.0039 [get_ports rd_valid]
set_load -max 0.1959 [get_ports {res_i*}]
set_load -min 0.0035 [get_ports {res_i*}]
set_load -max 0.1755 [get_ports {res_pixel*}]
set_load -min 0.0063 [get_ports {res_pixel*}]
set_load -max 0.2868 [get_ports {res_q*}]
set_load -min 0.0077 [get_ports {res_q*}]
set_load -max 0.1656 [get_ports {res_valid*}]
set_load -min 0.0253 [get_ports {res_valid*}]
set_load -max 0.3871 [get_ports {scan_out*}]
set_load -min 0.0055 [get_ports {scan_out*}]
set_load -max 0.1242 [get_ports wr_done]
set_load -min 0.0281 [get_ports wr_done]

# inputs: the slowest transition at the pins over the four instances at slow, in ns, timed only flat
#   cfg_pitch 1.188
#   load_data 1.111
#   load_kind 1.117
#   load_lane 1.076
#   load_valid 0.826
#   load_window 0.653
#   load_word 1.043
#   op_pixel 0.864
#   op_valid 0.842
#   op_window 0.823
#   rst_n 0.870
#   scan_in 0.731
#   upd_addr 0.460
#   upd_clear 0.676
#   upd_i 1.065
#   upd_q 0.947
#   upd_valid 0.140
