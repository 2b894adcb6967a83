# A scripted ECO on the routed database for what the routes before left: antenna violations on nets that the repair
# after the first route rerouted, and spacing faults that the router could not open. Each round repairs the antennas,
# moves each cell named in the router's violations two sites away from the violation and legalises, removes the wires
# of every net whose pins moved and of the nets named in the violations, and routes them again. At most three rounds; what
# is left stays in the reports and fails sign-off.

proc route_violation_sources {report} {
  set nets {}
  set insts {}
  if {![file exists $report]} {
    return [list $nets $insts]
  }
  set file [open $report]
  set named {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set named {}
      foreach source [split [string trim $sources]] {
        set name [string map {\\ {}} [join [lrange [split $source :] 1 end] :]]
        if {[string match net:* $source]} {
          lappend nets $name
        } elseif {[string match inst:* $source]} {
          lappend named $name
        }
      }
    } elseif {[regexp {bbox = \(([-\d.]+),\s*([-\d.]+)\) - \(([-\d.]+),\s*([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      foreach name $named {
        lappend insts [list $name [expr {($x0 + $x1) / 2}]]
      }
      set named {}
    }
  }
  close $file
  return [list [lsort -unique $nets] $insts]
}

proc destroy_wire {net} {
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} return
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $out/reports/route_antennas.rpt]
  lassign [route_violation_sources $out/reports/route_drc.rpt] drc_nets drc_insts
  puts "route eco round $round: $antennas antenna nets, [llength $drc_nets] nets and [llength $drc_insts] cells in\
    router violations"
  if {$antennas == 0 && ![llength $drc_nets] && ![llength $drc_insts]} break

  global_route -start_incremental
  if {$antennas > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
  }
  array unset before
  foreach inst [$block getInsts] {
    set before($inst) [$inst getLocation]
  }
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set step [expr {2 * [$site getWidth]}]
  set shifted {}
  foreach entry $drc_insts {
    lassign $entry name x
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed] || $inst in $shifted} continue
    lassign [$inst getLocation] inst_x inst_y
    set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
    $inst setLocation [expr {$x < $centre ? $inst_x + $step : $inst_x - $step}] $inst_y
    lappend shifted $inst
  }
  detailed_placement
  set moved 0
  set rerouted {}
  foreach inst [$block getInsts] {
    if {![info exists before($inst)] || $before($inst) ne [$inst getLocation]} {
      incr moved
      foreach iterm [$inst getITerms] {
        lappend rerouted [$iterm getNet]
      }
    }
  }
  foreach name $drc_nets {
    lappend rerouted [$block findNet $name]
  }
  set rerouted [lsort -unique $rerouted]
  foreach net $rerouted {
    destroy_wire $net
  }
  puts "route eco round $round: $moved cells moved, wires of [llength $rerouted] nets removed"
  global_route -end_incremental
  file delete $out/reports/route_drc.rpt
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out/reports/route_drc.rpt -droute_end_iter $route_iterations
}
