proc register_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    if {[string match u_part* [get_property $pin full_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc insert_clock_delay {cell} {
  global early_net location early_clock
  set inst [insert_buffer -buffer_cell $cell -net [$early_net getName] -location $location \
    -buffer_name ${early_clock}_delay -net_name ${early_clock}_delay]
  estimate_parasitics -placement
  return $inst
}

proc clock_gap {} {
  global late_clock early_clock
  expr {[register_mean_arrival $late_clock] - [register_mean_arrival $early_clock]}
}

# the tree builder balances each clock alone and takes no latency target, so the earlier clock's tree gets a planned
# delay at its root that brings its registers to the mean arrival of the later clock's, whose registers they exchange data with
estimate_parasitics -placement
lassign $clock_balance late_clock early_clock
set block [ord::get_db_block]
set early_net [[$block findBTerm $early_clock] getNet]
lassign [[$block findBTerm $early_clock] getFirstPinLocation] found port_x port_y
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 10}]]
set target [clock_gap]
lassign $clock_balance_cells coarse_cell fine_cell

# plan from one cell of each kind, measured in place: a buffer next to the tree, delay cells for the bulk and buffers
# for the rest, each new cell ahead of the last; a first delay cell that overshoots the target becomes a buffer
set plan {}
set gap $target
if {$gap > $clock_balance_tolerance} {
  insert_clock_delay $fine_cell
  set fine_step [expr {$gap - [set gap [clock_gap]]}]
  lappend plan $fine_cell
}
if {$gap > $clock_balance_tolerance} {
  set inst [insert_clock_delay $coarse_cell]
  set coarse_step [expr {$gap - [set gap [clock_gap]]}]
  if {$gap < -$clock_balance_tolerance} {
    replace_cell $inst $fine_cell
    estimate_parasitics -placement
    set gap [clock_gap]
    set coarse_step 0
    lappend plan $fine_cell
  } else {
    lappend plan $coarse_cell
  }
  set coarse [expr {$coarse_step > 0 ? int(floor(($gap + $clock_balance_tolerance) / $coarse_step)) : 0}]
  set fine [expr {max(0, int(round(($gap - $coarse * $coarse_step) / $fine_step)))}]
  foreach cell [concat [lrepeat $coarse $coarse_cell] [lrepeat $fine $fine_cell]] {
    insert_clock_delay $cell
    lappend plan $cell
  }
  set gap [clock_gap]
}

# a gap of more than the tolerance that is left, at most half a buffer's delay, gets one more cell, of the size
# among the buffers that comes nearest the target
if {$gap > $clock_balance_tolerance} {
  set inst [insert_clock_delay [lindex $clock_balance_trim_cells 0]]
  set best [list [expr {abs([clock_gap])}] [lindex $clock_balance_trim_cells 0]]
  foreach cell [lrange $clock_balance_trim_cells 1 end] {
    replace_cell $inst $cell
    estimate_parasitics -placement
    if {abs([clock_gap]) < [lindex $best 0]} {
      set best [list [expr {abs([clock_gap])}] $cell]
    }
  }
  replace_cell $inst [lindex $best 1]
  estimate_parasitics -placement
  set gap [clock_gap]
  lappend plan [lindex $best 1]
}

# repairs keep the planned cells as they are
set delay_cells [get_cells -quiet ${early_clock}_delay*]
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}
puts [format "%s delayed by %.3f ns of %.3f ns with %d cells (%s), %.3f ns behind %s" $early_clock [expr {$target - $gap}] $target \
  [llength $plan] [join $plan] $gap $late_clock]
if {abs($gap) > $clock_balance_tolerance} {
  error [format "%s misses its target by %.3f ns, over the tolerance of %.3f ns" $early_clock $gap $clock_balance_tolerance]
}
