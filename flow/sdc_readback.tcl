set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(HANDOFF)
set block_lefs {}
set block_libs {}
if {$level eq "birch_sau"} {
  set block_lefs [list $views/sau_part.lef]
  set block_libs [list $views/sau_part_CORNER.lib]
}
source flow/libraries.tcl

read_verilog $views/$level.v
link_design $level
set spef $views/${level}_$cell_corner($corner).spef
read_spef $spef

# the hand-off SDC alone, with no helper loaded
puts "readback start $views/${level}_$mode.sdc"
read_sdc $views/${level}_$mode.sdc
puts "readback end"

# a load set after the parasitics is timed wrongly until they are read again
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts [format "slack %s %s %s setup %.6f hold %.6f" $level $mode $cell_corner($corner) [worst_slack -max] [worst_slack -min]]
