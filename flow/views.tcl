source flow/$::env(LEVEL).tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc constraints/${design}_$mode.sdc
set suffix [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
# a block's view of the same mode, since its scan and reset arcs differ between the modes
if {$mode ne "func"} {
  set block_libs [string map [list _CORNER _${mode}_CORNER] $block_libs]
}
set_thread_count 4
source flow/libraries.tcl
# another final database of the level, such as a metal-only change's
set database $out/final.odb
if {[info exists ::env(DB)]} {
  set database $::env(DB)
}
read_db $database

# a driving cell on a port would be counted into every arc of the view, so the constraints and the ports include
# that they source are copied without them
set views build/$design/views
if {[info exists ::env(VIEWS)]} {
  set views $::env(VIEWS)
}
file mkdir $views
proc copy_constraints {path view_sdc} {
  set source [open $path]
  foreach line [split [read $source] \n] {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "source" && [string match constraints/* [lindex $words 1]]} {
      copy_constraints [lindex $words 1] $view_sdc
    } elseif {[lindex $words 0] ne "set_driving_cell"} {
      puts $view_sdc $line
    }
  }
  close $source
}
set view_sdc [open $views/${design}_$suffix.sdc w]
copy_constraints $sdc $view_sdc
close $view_sdc
# sign-off's parasitics, which read slower than the router's own extraction
set spef [string map [list CORNER $cell_corner($corner)] $::env(SPEF)]
read_spef $spef
puts "views: $mode $corner from $spef"
set ::clock_tree_built 1
read_sdc $views/${design}_$suffix.sdc
set_propagated_clock [all_clocks]
# a load set after the parasitics is timed wrongly until they are read again
read_spef $spef

write_timing_model -library_name ${design}_$suffix $views/${design}_$suffix.lib

# one abstract, written with the slow functional view
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.raw

  # where the abstract carries no antenna figures for a pin, the gate and diffusion areas on its net are added for the top's check
  set block [ord::get_db_block]
  array set antenna {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm hasDefaultAntennaModel]} {
        foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
          set gate [expr {$gate + [lindex $entry 0]}]
        }
      }
      foreach entry [$mterm getDiffArea] {
        set diffusion [expr {$diffusion + [lindex $entry 0]}]
      }
    }
    set antenna([$bterm getName]) {}
    if {$gate > 0} {
      lappend antenna([$bterm getName]) [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diffusion > 0} {
      lappend antenna([$bterm getName]) [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    }
  }

  # the edge clearances that the floorplan keeps, as comments under the macro's name, since the obstructions cover the
  # whole outline and say nothing of them
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach edge {west east south north} {
    set clearance($edge) {}
    set rows($edge) {}
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[$box dy] == [$die dy] && [$box xMin] == [$die xMin]} {
      lappend clearance(west) [format "%s %.2f" $layer [expr {[$box dx] / double($dbu)}]]
    } elseif {[$box dy] == [$die dy] && [$box xMax] == [$die xMax]} {
      lappend clearance(east) [format "%s %.2f" $layer [expr {[$box dx] / double($dbu)}]]
    } elseif {[$box dx] == [$die dx] && [$box yMin] == [$die yMin]} {
      lappend clearance(south) [format "%s %.2f" $layer [expr {[$box dy] / double($dbu)}]]
    } elseif {[$box dx] == [$die dx] && [$box yMax] == [$die yMax]} {
      lappend clearance(north) [format "%s %.2f" $layer [expr {[$box dy] / double($dbu)}]]
    }
  }
  set row_gap(west) 1e9
  set row_gap(east) 1e9
  set row_gap(south) 1e9
  set row_gap(north) 1e9
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_gap(west) [expr {min($row_gap(west), [$box xMin] - [$die xMin])}]
    set row_gap(east) [expr {min($row_gap(east), [$die xMax] - [$box xMax])}]
    set row_gap(south) [expr {min($row_gap(south), [$box yMin] - [$die yMin])}]
    set row_gap(north) [expr {min($row_gap(north), [$die yMax] - [$box yMax])}]
  }
  set edge_notes {}
  foreach edge {west east south north} {
    set note [format "  # %s edge: cell rows %.2f um inside" $edge [expr {$row_gap($edge) / double($dbu)}]]
    if {$clearance($edge) eq {}} {
      append note ", signal pins on the edge"
    } else {
      append note ", signal wires kept inside by [join $clearance($edge) {, }] um"
    }
    lappend edge_notes $note
  }

  set raw [open $views/$design.lef.raw]
  set lef [open $views/$design.lef w]
  set pin ""
  set added 0
  foreach line [split [string trimright [read $raw] \n] \n] {
    if {[regexp {^MACRO\s} $line]} {
      puts $lef $line
      puts $lef [join $edge_notes \n]
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
      set pin [string map {\\ {}} $pin_name]
      set held {}
    }
    if {$pin eq ""} {
      puts $lef $line
      continue
    }
    lappend held $line
    if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin_name} {
      if {[lsearch -regexp $held ANTENNA] < 0 && [info exists antenna($pin)] && $antenna($pin) ne {}} {
        set at [expr {[lsearch -regexp $held {^\s*DIRECTION\s}] + 1}]
        set held [linsert $held $at {*}$antenna($pin)]
        incr added
      }
      puts $lef [join $held \n]
      set pin ""
    }
  }
  close $raw
  close $lef
  file delete $views/$design.lef.raw
  puts "antenna figures added to $added pins"
}
