set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]

proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

# the partitions' abstract carries no antenna figures for their gates and drivers, so every net across their edge
# gets a diode beside its driver and beside the partition's pin on the way in, and beside each gate that it reaches on
# the way out. sign-off's check read one net into a partition 6% over the ratio with the driver's diode alone.
set diodes 0
foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} continue
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
          add_diode $net {*}[[$driver getInst] getLocation]
        }
      }
      set pin [$iterm getBBox]
      add_diode $net [$pin xCenter] [$pin yCenter]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $net {*}[[$load getInst] getLocation]
        }
      }
    }
  }
}
puts "partition diodes: $diodes"

global_connect
detailed_placement
