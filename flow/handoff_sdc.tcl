source flow/$::env(LEVEL).tcl
set mode $::env(MODE)
set corners {slow typ fast}
set_thread_count 4
source flow/libraries.tcl
# another final database of the level, such as a metal-only change's
set database $out/final.odb
if {[info exists ::env(DB)]} {
  set database $::env(DB)
}
read_db $database

# the database written out again, for comparison with the DEF that sign-off read
write_def $::env(DEF)

# sign-off's parasitics, so that the helper finds the arrivals that sign-off timed with
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $cell_corner($corner)] $::env(SPEF)]
}

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)

# arrivals that the port delays count from
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $corners {
    puts [format "arrival %s %s %s %.6f" $mode $name $cell_corner($corner) [mean_clock_arrival $name $corner]]
  }
}

set sdc $::env(OUT)
write_sdc -digits 6 $sdc.raw

# write_sdc ties the driving cell to the first corner's library; without -library every corner takes its own, as in the
# committed constraints
set raw [open $sdc.raw]
set text [read $raw]
close $raw
regsub -all {\s-library\s+\S+} $text {} text
set resolved [open $sdc w]
puts $resolved "# $design, $mode mode: constraints/${design}_$mode.sdc resolved on the final layout, $::env(COMMIT)"
puts $resolved "# port delays count from the clock arrival at each -reference_pin, the register nearest the mean arrival at every corner"
puts -nonewline $resolved $text
close $resolved
file delete $sdc.raw
