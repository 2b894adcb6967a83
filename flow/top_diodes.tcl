set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]

proc add_diode {net beside} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
  [$diode findITerm A] connect $net
  lassign [$beside getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

# the partitions' abstract carries no antenna figures for their gates and drivers, so every net across their edge
# gets a diode beside its driver on the way in and beside each gate that it reaches on the way out
set diodes 0
foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} continue
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
          add_diode $net [$driver getInst]
        }
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net [$load getInst]
        }
      }
    }
  }
}
puts "partition diodes: $diodes"

global_connect
detailed_placement
