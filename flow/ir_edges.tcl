set out $::env(OUT)
set limit $::env(LIMIT)
set supply 1.2
file mkdir $out
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# cell powers from the workload's power run, each partition at its own level's total
set powers [dict create]
set power_file [open $::env(POWERS)]
gets $power_file
while {[gets $power_file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set powers $name $total
}
close $power_file
set fed 0.0
set found 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set watts 0.0
  if {[[$inst getMaster] getName] eq "sau_part"} {
    set watts $::env(PART_WATTS)
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set fed [expr {$fed + $watts}]
    incr found
  }
}
puts [format "power %.2f mW on %d instances" [expr {$fed * 1e3}] $found]

set worst 0.0
foreach {net_name volts} [list VDD $supply VSS 0.0] {
  set net [$block findNet $net_name]
  set_pdnsim_net_voltage -net $net_name -voltage $volts

  # one source square at each end of a strap that reaches a side edge, or only the ends that SIDES names
  set sources [open $out/$net_name.vsrc w]
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box xMin] == [$die xMin] && "west" in $::env(SIDES)} {
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {[$box xMin] / double($dbu) + $height / 2}] $y $height $volts]
        incr ends
      }
      if {[$box xMax] == [$die xMax] && "east" in $::env(SIDES)} {
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {[$box xMax] / double($dbu) - $height / 2}] $y $height $volts]
        incr ends
      }
    }
  }
  close $sources
  if {$ends == 0} {
    error "$net_name: no TopMetal2 strap reaches the $::env(SIDES) edge"
  }

  analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv
  set drop 0.0
  set voltages [open $out/$net_name.voltage.csv]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    set volts_here [lindex $fields end]
    set drop [expr {max($drop, abs($volts_here - $volts))}]
  }
  close $voltages
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "ir %s: %d strap ends, worst drop %.3f mV, %.3f%% of %.2f V, limit %.2f%%" \
    $net_name $ends [expr {$drop * 1e3}] $percent $supply $limit]
  set worst [expr {max($worst, $percent)}]
}

if {$worst > $limit} {
  puts [format "MISS  static drop %.3f%% with sources at the strap ends, over %.2f%%" $worst $limit]
  exit 1
}
puts [format "ok    static drop %.3f%% with sources at the strap ends, at most %.2f%%" $worst $limit]
