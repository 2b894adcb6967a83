source flow/$::env(LEVEL).tcl
set corner $::env(CORNER)
set_thread_count 4
source flow/libraries.tcl
read_db $out/placed.odb

# a driving cell on the clock port would be counted into every arc of the view
set views build/$design/views
file mkdir $views
set source [open $sdc]
set view_sdc [open $views/${design}_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
read_sdc $views/${design}_$corner.sdc

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
