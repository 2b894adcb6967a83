# south edge, in the order of the pin file
set pin_length 1.0
set pin_margin 10.0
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

# without a strip every pin lies under the spine, since the partitions reach down to the south edge
if {$strip_height > 0} {
  set pins_low $pin_margin
  set pins_high [expr {$die_width - $pin_margin}]
} else {
  set pins_low [expr {$spine_low + $pin_margin}]
  set pins_high [expr {$spine_high - $pin_margin}]
}

# the bundle is centred under the spine, the ports before it spread over the strip to its west and those after it to its east
set bundle [lsearch -all -glob $order bundle_*]
set first_bundle [lindex $bundle 0]
set last_bundle [lindex $bundle end]
set bundle_span [expr {[llength $bundle] * $bundle_pin_pitch}]
set bundle_low [expr {($spine_low + $spine_high - $bundle_span) / 2}]
set bundle_high [expr {$bundle_low + $bundle_span}]
set spans [list \
  [lrange $order 0 [expr {$first_bundle - 1}]] $pins_low $bundle_low \
  [lrange $order $first_bundle $last_bundle] $bundle_low $bundle_high \
  [lrange $order [expr {$last_bundle + 1}] end] $bundle_high $pins_high]

set placed {}
foreach {bits low high} $spans {
  set pitch [expr {($high - $low) / [llength $bits]}]
  set x [expr {$low + $pitch / 2}]
  foreach bit $bits {
    # a slot halfway between two tracks takes the eastern one, whatever the rounding of its position
    set track [expr {round($x / 0.48 + 1e-6) * 0.48}]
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
