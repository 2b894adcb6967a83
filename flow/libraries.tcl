set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
if {![info exists corner]} {
  set corner slow
}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# the platform's technology LEF names the via rules that sign-off reads back from the DEF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
foreach lef $block_lefs {
  read_lef $lef
}

# repair stages time slow and fast together, views one corner a session
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach timing_corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $timing_corner] : {}}]
  read_liberty {*}$scene $platform/lib/sg13g2_stdcell_$cell_corner($timing_corner).lib
  read_liberty {*}$scene $kit/sg13g2_sram/lib/${sram}_$sram_corner($timing_corner).lib
  foreach lib $block_libs {
    read_liberty {*}$scene [string map [list CORNER $timing_corner] $lib]
  }
}

source flow/repair.tcl
