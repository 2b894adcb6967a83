# the worst setup and hold path through each cell of the metal-only change, at one corner, on sign-off's parasitics
source flow/$::env(LEVEL).tcl
set corner $::env(CORNER)
source flow/libraries.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set report [open $::env(OUT) w]
puts $report [format "%-22s %-8s %-5s %8s  %s" cell pin check slack "start -> end"]
foreach {name pins} $eco_edits {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins $name/[$mterm getName]]
    foreach {kind label} {max setup min hold} {
      set path [lindex [find_timing_paths -through $pin -path_delay $kind -group_path_count 1] 0]
      if {$path eq ""} {
        error "no timed path through $name/[$mterm getName]"
      }
      puts $report [format "%-22s %-8s %-5s %8.3f  %s -> %s" $name [$mterm getName] $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $report
