source flow/birch_sau.tcl
set corners {slow fast}
source flow/libraries.tcl
read_db $::env(DB)

foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $cell_corner($corner)] $::env(SPEF)]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# a load set after the parasitics is timed wrongly until they are read again
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $cell_corner($corner)] $::env(SPEF)]
}

# wire and pin capacitance on each partition pin's top net, the pin itself left out, and the slowest edge at each
# input at slow with max RC and the fastest at fast with min RC
set report [open $::env(OUT) w]
foreach part {u_part0 u_part1 u_part2 u_part3} {
  foreach pin [get_pins $part/*] {
    set direction [get_property $pin direction]
    set net [get_nets -quiet -of_objects $pin]
    if {$direction ni {input output} || $net eq ""} continue
    set name [get_full_name $pin]
    foreach corner $corners {
      sta::redirect_string_begin
      report_net -corner $corner -digits 6 $net
      set text [sta::redirect_string_end]
      set load 0.0
      foreach line [split $text \n] {
        set words [regexp -inline -all {\S+} $line]
        if {[lindex $words 0] eq "Wire" && [lindex $words 1] eq "capacitance:"} {
          set load [expr {$load + [lindex [split [lindex $words 2] -] end]}]
        } elseif {[lindex $words 1] eq "input" && [lindex $words 0] ne $name && [regexp {^(?:[\d.]+-)?([\d.]+)$} [lindex $words 3] -> cap]} {
          set load [expr {$load + $cap}]
        }
      }
      puts $report [format "load %s %s %s %s %.6f" $part [get_property $pin lib_pin_name] $direction $corner $load]
    }
    if {$direction eq "input"} {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      puts $report [format "slew %s %s input slow %.6f" $part [get_property $pin lib_pin_name] $slew]
      set slew [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
      puts $report [format "slew %s %s input fast %.6f" $part [get_property $pin lib_pin_name] $slew]
    }
  }
}
close $report
