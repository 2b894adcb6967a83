lassign $argv top sdc out
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# clock gates come only from clock_gate, whose cell is instantiated and kept
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# scan flops and hold delays are placed by layout
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate4sd*}
# no latches or three-state drivers
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# registers pair by name with the rtl for equivalence
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources from rtl, or from the folder that SYNTH_RTL names
set rtl rtl
if {[info exists ::env(SYNTH_RTL)] && $::env(SYNTH_RTL) ne ""} {
    set rtl $::env(SYNTH_RTL)
}
set sources [lsearch -all -inline -not [lsort [glob $rtl/*.sv]] $rtl/birch_sau_pkg.sv]
if {$top eq "birch_sau"} {
    set_reset_inputs {rst_n axi_rst_n}
    read_rtl -top $top -blackbox sau_part $rtl/birch_sau_pkg.sv {*}$sources
} else {
    set_reset_inputs rst_n
    read_rtl -top $top $rtl/birch_sau_pkg.sv {*}$sources
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/$top.v
