source flow/$::env(LEVEL).tcl
set_thread_count 4
set corners {slow fast}
source flow/libraries.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# delay cells are free for hold repair, which pads the srams' inputs inside their crowded bands
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
file mkdir $out/reports

# rails that pass a macro's edge closer than the spacing rule serve only rows in its keep-out, so they stop short of it
source flow/trim_rails.tcl

# a level's own step before routing, such as diodes that its blocks' abstracts cannot ask for
if {[info exists pre_route_script]} {
  source $pre_route_script
}

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
source flow/stage_report.tcl
stage_report groute_first

global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# diodes go in after the last timing repair, so that no later buffer moves them
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $out/reports/groute_antennas.rpt
check_placement

estimate_parasitics -global_routing
stage_report groute

write_db $out/groute.odb
write_def $out/groute.def
write_guides $out/groute.guide

# detailed routing starts only near closure
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$setup < $route_min_setup || $hold < $route_min_hold} {
  error [format "setup %.3f ns or hold %.3f ns at global route is short of %.3f and %.3f" $setup $hold $route_min_setup $route_min_hold]
}
