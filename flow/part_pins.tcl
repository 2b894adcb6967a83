# west edge, north half, in data-flow order from south to north, ending near the corner that faces the die centre
set pin_groups {
  {clk rst_n test_mode scan_en scan_in scan_out}
  {load_valid load_lane load_window load_kind load_word load_data}
  {cfg_pitch}
  {op_valid op_window op_pixel}
  {res_valid res_pixel res_i res_q}
  {upd_valid upd_clear upd_addr upd_i upd_q}
  {rd_valid rd_data wr_done}
}
set group_gap 3.36
set pin_length 1.0

set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}

set order {}
set bits_total 0
foreach group $pin_groups {
  set bits {}
  foreach bus $group {
    set members [lsearch -all -inline -regexp $ports "^${bus}(\\\[\[0-9\]+\\\])?\$"]
    if {$members eq {}} {
      error "no port $bus"
    }
    foreach bit [lsort -dictionary $members] {
      lappend bits $bit
    }
  }
  lappend order $bits
  incr bits_total [llength $bits]
}
if {$bits_total != [llength $ports]} {
  error "pin groups hold $bits_total of [llength $ports] ports"
}

set span [expr {($bits_total - 1) * $pin_pitch + ([llength $order] - 1) * $group_gap}]
set y [expr {$die_height - $pin_corner_margin - $span}]
if {$y < $die_height / 2} {
  error "pins need [format %.1f $span] um, more than the north half"
}
set track_pitch [layer_pitch Metal3]
foreach bits $order {
  foreach bit $bits {
    set track [expr {round($y / $track_pitch) * $track_pitch}]
    place_pin -pin_name $bit -layer Metal3 -location [list [expr {$pin_length / 2}] $track] \
      -pin_size [list $pin_length 0.2]
    set y [expr {$y + $pin_pitch}]
  }
  set y [expr {$y - $pin_pitch + $group_gap}]
}
