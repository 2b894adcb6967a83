set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# edges that carry signal pins
set pin_edges {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] == [$die xMin]} { lappend pin_edges west }
    if {[$box xMax] == [$die xMax]} { lappend pin_edges east }
    if {[$box yMin] == [$die yMin]} { lappend pin_edges south }
    if {[$box yMax] == [$die yMax]} { lappend pin_edges north }
  }
}
set pin_edges [lsort -unique $pin_edges]

# signal wires keep the widest-line space of their layer (M1.f, Mn.f 0.6 um, TM1.b 1.64 um) from the other edges,
# rounded up to the layer's pitch, so the chip can draw its own wires up to the outline
set clearances {Metal1 0.6 Metal2 0.6 Metal3 0.6 Metal4 0.6 Metal5 0.6 TopMetal1 1.64}
lassign [split $signal_layers -] bottom_layer top_layer
set routing 0
foreach {name rule} $clearances {
  set layer [$tech findLayer $name]
  if {[$layer getRoutingLevel] < [[$tech findLayer $bottom_layer] getRoutingLevel]
      || [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} continue
  set pitch [$layer getPitch]
  set width [expr {int(ceil($rule * $dbu / $pitch)) * $pitch}]
  set strips [dict create \
    west [list [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]] \
    east [list [expr {[$die xMax] - $width}] [$die yMin] [$die xMax] [$die yMax]] \
    south [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $width}]] \
    north [list [$die xMin] [expr {[$die yMax] - $width}] [$die xMax] [$die yMax]]]
  foreach edge {west east south north} {
    if {$edge in $pin_edges} continue
    odb::dbObstruction_create $block $layer {*}[dict get $strips $edge]
    incr routing
  }
  puts [format "edge clearance %s %.2f um" $name [expr {$width / double($dbu)}]]
}
puts "signal pins on [join $pin_edges {, }]; $routing routing blockages on the other edges"
