# south edge, in the order of the pin file, with the bundle port centred under the spine
set pin_pitch 1.92
set pin_length 1.0
set pin_file [open floorplan/south_edge_pins.txt]
set names [split [string trim [read $pin_file]] \n]
close $pin_file

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}

set order {}
foreach name $names {
  set members [lsearch -all -inline -regexp $ports "^${name}(\\\[\[0-9\]+\\\])?\$"]
  if {$members eq {}} {
    error "no port $name"
  }
  lappend order {*}[lsort -dictionary $members]
}
if {[llength $order] != [llength $ports] || [llength [lsort -unique $order]] != [llength $order]} {
  error "the pin file holds [llength $order] of [llength $ports] ports"
}

set bundle [lsearch -all -glob $order bundle_*]
set middle [expr {([lindex $bundle 0] + [lindex $bundle end]) / 2.0}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set x [expr {$spine_middle - $middle * $pin_pitch}]
if {$x < 20 || $x + [llength $order] * $pin_pitch > $die_width - 20} {
  error "south edge pins run off the die"
}
foreach bit $order {
  set track [expr {round($x / 0.48) * 0.48}]
  place_pin -pin_name $bit -layer Metal4 -location [list $track [expr {$pin_length / 2}]] \
    -pin_size [list 0.2 $pin_length]
  set x [expr {$x + $pin_pitch}]
}
