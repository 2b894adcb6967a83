source flow/$::env(LEVEL).tcl
set_thread_count 4
set corners {slow fast}
source flow/libraries.tcl
read_db $out/groute.odb
read_guides $out/groute.guide
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
file mkdir $out/reports

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/reports/route_drc.rpt -droute_end_iter $route_iterations
check_antennas -report_file $out/reports/route_antennas.rpt

write_db $out/routed.odb
write_def $out/routed.def
