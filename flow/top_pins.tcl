# south edge, in the order of the pin file, which the interface's pin order generates
set pin_length 1.0
set pin_file [open floorplan/south_edge_pins.txt]
set names [lsearch -all -inline -not -glob [split [string trim [read $pin_file]] \n] #*]
close $pin_file

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}

set order {}
foreach name $names {
  if {$name in $ports} {
    lappend order $name
    continue
  }
  set members [lsearch -all -inline -regexp $ports "^${name}(\\\[\[0-9\]+\\\])?\$"]
  if {$members eq {}} {
    error "no port $name"
  }
  lappend order {*}[lsort -dictionary $members]
}
if {[llength $order] != [llength $ports] || [llength [lsort -unique $order]] != [llength $order]} {
  error "the pin file holds [llength $order] of [llength $ports] ports"
}

# the bundle is centred on the spine, the ports before it to its west and those after it to its east, each span at its own pitch
lassign $pin_pitches west_pitch bundle_pitch east_pitch
set bundle [lsearch -all -glob $order bundle_*]
set first_bundle [lindex $bundle 0]
set last_bundle [lindex $bundle end]
set west [lrange $order 0 [expr {$first_bundle - 1}]]
set east [lrange $order [expr {$last_bundle + 1}] end]
set centre [expr {($spine_low + $spine_high) / 2}]
set bundle_low [expr {$centre - [llength $bundle] * $bundle_pitch / 2}]
set bundle_high [expr {$centre + [llength $bundle] * $bundle_pitch / 2}]
set west_low [expr {$bundle_low - [llength $west] * $west_pitch}]
set east_high [expr {$bundle_high + [llength $east] * $east_pitch}]
set spans [list $west $west_low $bundle_low [lrange $order $first_bundle $last_bundle] $bundle_low $bundle_high \
  $east $bundle_high $east_high]

# with no strip the partitions stand on the south edge, so every pin must lie under the spine
if {$strip_height == 0 && ($west_low < $spine_low || $east_high > $spine_high)} {
  error [format "south pins from %.2f to %.2f um reach beyond the spine" $west_low $east_high]
}

set track_pitch [layer_pitch Metal4]
set placed {}
foreach {bits low high} $spans {
  set pitch [expr {($high - $low) / [llength $bits]}]
  set x [expr {$low + $pitch / 2}]
  foreach bit $bits {
    # a slot halfway between two tracks takes the eastern one, whatever the rounding of its position
    set track [expr {round($x / $track_pitch + 1e-6) * $track_pitch}]
    if {$track in $placed} {
      error "$bit shares the Metal4 track at $track um"
    }
    lappend placed $track
    place_pin -pin_name $bit -layer Metal4 -location [list $track [expr {$pin_length / 2}]] \
      -pin_size [list 0.2 $pin_length]
    set x [expr {$x + $pitch}]
  }
  puts [format "south pins %s to %s: %d at %.2f um" [lindex $bits 0] [lindex $bits end] [llength $bits] $pitch]
}
