set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set block_lefs {}
set block_libs {}
source flow/libraries.tcl

# the partitions by their netlist, not their timing views
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier birch_sau

set parts {u_part0 u_part1 u_part2 u_part3}
# CORNER in a path stands for the corner's short name, or for the library's corner name where sign-off's extraction
# names its files so; a file that is found under neither stops the check
proc corner_file {pattern} {
  foreach name [list $::corner $::cell_corner($::corner)] {
    set path [string map [list CORNER $name] $pattern]
    if {[file exists $path]} {
      return $path
    }
  }
  error "no parasitics for corner $::corner: $pattern"
}
proc read_parasitics {} {
  foreach part $::parts {
    read_spef -path $part [corner_file $::env(PART_SPEF)]
  }
  read_spef [corner_file $::env(TOP_SPEF)]
}
read_parasitics

# a load set after the parasitics is timed wrongly until they are read again
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $sdc_dir/birch_sau_$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_parasitics

file mkdir $out
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -format full_clock_expanded \
  > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $out/${name}_hold.rpt

set misses 0
proc verdict {ok text} {
  if {!$ok} {
    incr ::misses
  }
  puts "[expr {$ok ? {ok  } : {MISS}}]  $::mode $::corner $text"
}

# slack
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  verdict [expr {$wns >= 0}] [format "%s: WNS %.3f ns, TNS %.3f ns" $check $wns $tns]
}

# paths that cross a partition's edge, which the partition budgets split between the levels
set edge [get_pins -quiet -hierarchical -filter "is_hierarchical == 1" u_part*/*]
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -through $edge -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    verdict 0 "$check across partition edges: no path found through [llength $edge] edge pins"
    continue
  }
  set path [lindex $paths 0]
  verdict [expr {[get_property $path slack] >= 0}] [format "%s across partition edges: worst %.3f ns, %s to %s" $check \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -through $edge -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    > $out/${name}_edge_$check.rpt
}

# every signal pin of every SRAM, inside the partitions and at the top: the worst setup and hold slack of the paths
# through it, and the count of pins that no path reaches
set srams [get_cells -hierarchical -quiet -filter "ref_name == $sram"]
set sram_pins 0
set untimed {}
set tied 0
set worst(max) {}
set worst(min) {}
foreach cell $srams {
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 0"] {
    set name [get_full_name $pin]
    if {[string match */A_DLY $name] || [string match */B_DLY $name]} continue
    if {[get_property $pin direction] ni {input output}} continue
    incr sram_pins
    set timed 0
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        set timed 1
        if {$worst($side) eq {} || $slack < [lindex $worst($side) 0]} {
          set worst($side) [list $slack $name]
        }
      }
    }
    if {!$timed} {
      # an input held by a tie cell, or an output that nothing reads, is on no path by design
      set net [get_nets -quiet -of_objects $pin]
      set others [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "full_name != $name"]}]
      if {[get_property $pin direction] eq "output"} {
        set held [expr {![llength $others]}]
      } else {
        set ties 0
        set drivers 0
        foreach other $others {
          if {[get_property $other direction] eq "output"} {
            incr drivers
            if {[string match sg13g2_tie* [get_property [get_property $other instance] ref_name]]} {
              incr ties
            }
          }
        }
        set held [expr {$ties > 0 && $ties == $drivers}]
      }
      if {$held} {
        incr tied
      } else {
        lappend untimed $name
      }
    }
  }
}
if {![llength $srams] || $worst(max) eq {} || $worst(min) eq {}} {
  verdict 0 "SRAM pins: [llength $srams] SRAMs, no timed pin"
} else {
  verdict [expr {[lindex $worst(max) 0] >= 0 && [lindex $worst(min) 0] >= 0 && ![llength $untimed]}] [format \
    "SRAM pins: %d SRAMs, %d signal pins; worst setup %.3f ns at %s, worst hold %.3f ns at %s; %d tied or unread, %d others on no timed path%s" \
    [llength $srams] $sram_pins {*}$worst(max) {*}$worst(min) $tied [llength $untimed] \
    [expr {[llength $untimed] ? ", such as [lindex $untimed 0]" : ""}]]
}

# drivers with loads but no parasitics, such as a partition net under the wrong path
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
set unloaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} continue
  set object [get_pins -quiet $driver]
  if {$object eq ""} {
    set object [get_ports -quiet $driver]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $driver
  } else {
    incr unloaded
  }
}
verdict [expr {![llength $bare]}] "parasitics: [llength $bare] loaded drivers without,\
  $unloaded unloaded left out[expr {[llength $bare] ? ", such as [lindex $bare 0]" : ""}]"

# clock slew, where an SDC of the mode limits it
proc clock_path_limit {sdc} {
  set limit ""
  foreach line [split [read [set file [open $sdc]]] \n] {
    if {[string match set_max_transition* [string trim $line]] && [string match *-clock_path* $line]} {
      foreach word $line {
        if {[string is double -strict $word]} {
          set limit $word
          break
        }
      }
    }
  }
  close $file
  return $limit
}
set top_limit [clock_path_limit $sdc_dir/birch_sau_$mode.sdc]
set part_limit [clock_path_limit $sdc_dir/sau_part_$mode.sdc]
if {$top_limit ne "" || $part_limit ne ""} {
  set report [open $out/${name}_clock_slew.txt w]
  puts $report "# clock tree $::clock_tree_built, parasitics $::env(TOP_SPEF) and $::env(PART_SPEF)"
  set over 0
  set worst 0
  set pins 0
  foreach pin [get_pins -hierarchical -quiet -filter "is_clock == 1 && is_hierarchical == 0" *] {
    set limit [expr {[string match u_part*/* [get_full_name $pin]] ? $part_limit : $top_limit}]
    if {$limit eq ""} continue
    incr pins
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
      puts $report [format "%.3f %.3f %s" $slew $limit [get_full_name $pin]]
    }
  }
  close $report
  verdict [expr {$over == 0}] [format "clock slew: %d of %d clock pins over the limit, worst %.3f ns" $over $pins $worst]
}
exit [expr {$misses > 0}]
