proc mean_clock_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    if {[string match u_part* [get_property $pin full_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# the tree builder balances each clock alone, so a chain of buffers at its root brings the later clock's registers
# to the mean arrival of the earlier one, whose registers they exchange data with
estimate_parasitics -placement
lassign $clock_balance late_clock early_clock
set early_net [[[ord::get_db_block] findBTerm $early_clock] getNet]
lassign [[[ord::get_db_block] findBTerm $early_clock] getFirstPinLocation] found port_x port_y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 10}]]
set gap [expr {[mean_clock_arrival $late_clock] - [mean_clock_arrival $early_clock]}]
set stages 0
while {$gap > $clock_balance_step / 2 && $stages < 40} {
  insert_buffer -buffer_cell $clock_balance_buffer -net [$early_net getName] -location $location \
    -buffer_name ${early_clock}_delay -net_name ${early_clock}_delay
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival $late_clock] - [mean_clock_arrival $early_clock]}]
  incr stages
}
puts [format "%s delayed by %d buffers, %.3f ns behind %s" $early_clock $stages $gap $late_clock]
