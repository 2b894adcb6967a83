source flow/$::env(LEVEL).tcl
set_thread_count 4
source flow/libraries.tcl
read_verilog $netlist
link_design $design
read_sdc $sdc

# one row spare at the north and south edges keeps the rails inside the die
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 3.78 $die_width [expr {$die_height - 3.78}]] -site CoreSite

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

source $macro_script
source $pin_script

# the swap must come before the grid, which it cannot survive on this kit
source flow/scan_swap.tcl

# fences hold the swapped flops, so they come after the swap
if {[info exists fence_script]} {
  source $fence_script
}

source $pdn_script

file mkdir $out
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
report_design_area
