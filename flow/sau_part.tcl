set design sau_part
set out build/sau_part/layout
set netlist build/sau_part/syn/sau_part.v
set sdc constraints/sau_part_func.sdc
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set block_lefs {}
set block_libs {}

# floorplan
set die_width 1374.72
set die_height 997.92
set halo_west 20
set halo_pins 5
set macro_script flow/part_macros.tcl
set pin_script flow/part_pins.tcl
set pdn_script flow/part_pdn.tcl
set signal_layers Metal1-Metal5
set utilisation_target 0.62

# scan
set scan_domains {clk 4}
set scan_first_port 0
set scan_max_chain 1500
set scan_no_tail {*.meta*}

# placement
set place_density 0.68
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
