set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers and clock gates join their stage's fence by name; gates stay free, since a fence keeps every other cell out of its box
foreach {fence box patterns} $fences {
  lassign $box x1 y1 x2 y2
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
