set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# cut each rail where it runs within spacing of a macro's edge
set trimmed 0
set cuts {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} continue
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      set whole [list [list [$box xMin] [$box xMax]]]
      set pieces $whole
      foreach macro $macros {
        if {[$box yMax] + $spacing <= [$macro yMin] || [$box yMin] - $spacing >= [$macro yMax]} continue
        set cut_low [expr {[$macro xMin] - $spacing}]
        set cut_high [expr {[$macro xMax] + $spacing}]
        lappend cuts [list $net $layer $cut_low [$box yMin] $cut_high [$box yMax]]
        set kept {}
        foreach piece $pieces {
          lassign $piece low high
          if {$high <= $cut_low || $low >= $cut_high} {
            lappend kept $piece
            continue
          }
          if {$low < $cut_low} {
            lappend kept [list $low $cut_low]
          }
          if {$high > $cut_high} {
            lappend kept [list $cut_high $high]
          }
        }
        set pieces $kept
      }
      if {$pieces eq $whole} continue
      foreach piece $pieces {
        odb::dbSBox_create $swire $layer [lindex $piece 0] [$box yMin] [lindex $piece 1] [$box yMax] FOLLOWPIN
      }
      odb::dbSBox_destroy $box
      incr trimmed
    }
  }
}
# pin shapes on the cut ends go with them
foreach cut $cuts {
  lassign $cut net layer x_low y_low x_high y_high
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}
puts "rails trimmed beside macros: $trimmed"
