set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)

# the change's cells in one highlight group and the nets on their pins in another, tie nets aside
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {}
set area {}
foreach {name pins} $eco_edits {
  select -type Inst -name $name -highlight 0
  set box [[$block findInst $name] getBBox]
  if {$area eq {}} {
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $area x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  foreach {pin net} $pins {
    dict set nets $net 1
  }
}
foreach net [dict keys $nets] {
  if {[string match spare_*_low_* $net]} continue
  select -type Net -name $net -highlight 1
}

# the change's area with a margin, where the other nets' wires are left out, and the whole die
lassign $area x0 y0 x1 y1
set margin [expr {40 * $dbu}]
set die [$block getDieArea]
set zoom [list [expr {max([$die xMin], $x0 - $margin) / double($dbu)}] [expr {max([$die yMin], $y0 - $margin) / double($dbu)}] \
  [expr {min([$die xMax], $x1 + $margin) / double($dbu)}] [expr {min([$die yMax], $y1 + $margin) / double($dbu)}]]
save_image -area $zoom -resolution $::env(ZOOM_RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(ZOOM_PICTURE)
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] \
  [expr {[$die yMax] / double($dbu)}]] -resolution $::env(RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)
