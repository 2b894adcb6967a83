source flow/$::env(LEVEL).tcl
set_thread_count 4
set corners {slow fast}
source flow/libraries.tcl
read_db $out/routed.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
file mkdir $out/reports

# plain fill only, since the decap went in before detailed routing
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $out/reports/final_drc.rpt
check_antennas -report_file $out/reports/final_antennas.rpt

# the router's patches are lost once parasitics are extracted, so the layout is written first
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

source flow/extraction.tcl
extract_for_corners $out/final.def $out/reports/final.spef
source flow/stage_report.tcl
stage_report final
report_clock_skew > $out/reports/final_skew.rpt
