set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the spine lies between the placed partitions of the west and east columns, the centre line between their rows
set half_width [expr {[[$block getDieArea] xMax] / 2.0}]
set half_height [expr {[[$block getDieArea] yMax] / 2.0}]
set west_edges {}
set east_edges {}
set south_tops {}
set north_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sau_part"} continue
  set box [$inst getBBox]
  if {[$box xCenter] < $half_width} {
    lappend west_edges [$box xMax]
  } else {
    lappend east_edges [$box xMin]
  }
  if {[$box yCenter] < $half_height} {
    lappend south_tops [$box yMax]
  } else {
    lappend north_bottoms [$box yMin]
  }
}
set spine_left [expr {[tcl::mathfunc::max {*}$west_edges] / double($dbu)}]
set spine_right [expr {[tcl::mathfunc::min {*}$east_edges] / double($dbu)}]
set spine_centre [expr {($spine_left + $spine_right) / 2}]
set centre_line [expr {([tcl::mathfunc::max {*}$south_tops] + [tcl::mathfunc::min {*}$north_bottoms]) / 2.0 / $dbu}]

# registers and clock gates join their stage's fence by name; gates stay free, since a fence keeps every other cell out of its box
foreach {fence across up patterns} $fences {
  set x1 [expr {$spine_centre + [lindex $across 0]}]
  set x2 [expr {$spine_centre + [lindex $across 1]}]
  set y1 [expr {$centre_line + [lindex $up 0]}]
  set y2 [expr {$centre_line + [lindex $up 1]}]
  if {$x1 < $spine_left || $x2 > $spine_right} {
    error "fence $fence reaches out of the spine"
  }
  set region [odb::dbRegion_create $block $fence]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $fence]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "fence $fence holds no cell"
  }
  puts [format "fence %s: %d cells in (%.1f %.1f) (%.1f %.1f)" $fence $members $x1 $y1 $x2 $y2]
}
