# Tie cells shared between neighbouring pins of one instance.
#
# The placement stage's design repair gives every tied input a tie cell of its own. The SRAMs' unused BIST and mask pins
# take 254 of them per SRAM, 1,524 cells and 11,060 um2 in a partition, all in the band under the SRAMs. Pins of one
# instance that lie next to each other share one tie cell here, up to the library's fanout limit and within a span along
# the edge, and the kept cell moves to the middle of its group and is kept from later repairs. Sourced after that repair and before legalisation.

proc share_ties {tie_master limit span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # loads of single-load tie nets, keyed by the instance that they belong to
  array set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set box [$load getBBox]
    lappend groups([[$load getInst] getName]) [list [$box xCenter] [$box yCenter] $inst $net $load]
  }

  set removed 0
  set kept 0
  foreach name [array names groups] {
    # along the instance's edge, by x and then y, in runs of at most $limit pins within $span
    set members [lsort -integer -index 0 [lsort -integer -index 1 $groups($name)]]
    set runs {}
    set run {}
    foreach member $members {
      if {[llength $run] == $limit || ([llength $run] && [lindex $member 0] - [lindex $run 0 0] > $span * $dbu)} {
        lappend runs $run
        set run {}
      }
      lappend run $member
    }
    if {[llength $run]} {
      lappend runs $run
    }
    foreach run $runs {
      set middle [lindex $run [expr {[llength $run] / 2}]]
      lassign [lindex $run 0] x y keep keep_net
      lassign [[lindex $middle 2] getLocation] middle_x middle_y
      foreach member [lrange $run 1 end] {
        lassign $member x y inst net load
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      $keep setLocation $middle_x $middle_y
      # the timing repairs of later stages would give each pin its own cell again
      $keep setDoNotTouch 1
      $keep_net setDoNotTouch 1
      incr kept
    }
  }
  puts [format "tie cells %s: %d kept for %d pins, %d removed" $tie_master $kept [expr {$kept + $removed}] $removed]
}
