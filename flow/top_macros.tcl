set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]

# partitions on both sides of the spine, the south strip below them
set part_master [[ord::get_db] findMaster sau_part]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set south_y [expr {$strip_height + $channel}]
set north_y [expr {$core_high - $part_height}]
foreach {name place} $partitions {
  lassign $place side level orientation
  set x [expr {$side eq "east" ? $die_width - $part_width : 0}]
  set y [expr {$level eq "south" ? $south_y : $north_y}]
  place_macro -macro_name $name -exact -orientation $orientation -location [list $x $y]
}
set spine_low [expr {$part_width + $spine_channel}]
set spine_high [expr {$die_width - $part_width - $spine_channel}]
puts [format "spine %.2f um wide, middle channel %.2f um" [expr {$spine_high - $spine_low}] \
  [expr {$north_y - $south_y - $part_height}]]

# channels stay free of cells
proc keep_out {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
foreach left [list 0 [expr {$die_width - $part_width}]] {
  set right [expr {$left + $part_width}]
  keep_out $left $strip_height $right $south_y
  keep_out $left [expr {$south_y + $part_height}] $right $north_y
}
keep_out $part_width $strip_height $spine_low $core_high
keep_out $spine_high $strip_height [expr {$die_width - $part_width}] $core_high
cut_rows -halo_width_x 0 -halo_width_y 0
