set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set part_master [[ord::get_db] findMaster sau_part]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# two partitions and their channels beside the spine, and above the strip two partitions with the middle channel and a spare row
set die_width [expr {ceil((2 * ($part_width + $spine_channel) + $spine_width) / $site_width) * $site_width}]
set die_height [expr {ceil(($strip_height + $channel + 2 * $part_height + $middle_channel) / $row_height + 1) * $row_height}]
puts [format "top outline %.2f x %.2f um, %.3f mm2, %.3f : 1" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
