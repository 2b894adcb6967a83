# metal-only change on the routed top: the edit list rewires cells of the base layout, chiefly spares, and only the
# nets whose pins changed are routed again. No cell is added, removed, moved or resized.
source flow/$::env(LEVEL).tcl
set base $out
set out $::env(ECO_OUT)
set_thread_count 4
set corners {slow fast}
source flow/libraries.tcl
read_db $base/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
file mkdir $out/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# base figures
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# edits
source $::env(ECO_EDITS)
set touched {}
set made {}
set held {}
set report [open $out/reports/eco_edits.rpt w]
foreach {name pins} $eco_edits {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the base layout"
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name ([[$inst getMaster] getName]) has no pin $pin"
    }
    set old [$iterm getNet]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      lappend made $net_name
    }
    # spares and their tie nets are dont_touch against the repairs; the flags come back after the edit
    foreach object [list $inst $old $net] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    if {$old ne "NULL"} {
      if {[$old getName] eq $net_name} {
        error "eco: $name/$pin is on $net_name already"
      }
      dict set touched [$old getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
    puts $report [format "%-22s %-16s %-6s %-36s -> %s" $name [[$inst getMaster] getName] $pin \
      [expr {$old eq "NULL" ? "(open)" : [$old getName]}] $net_name]
    foreach object $held {
      $object setDoNotTouch 1
    }
    set held {}
  }
}
close $report

# every touched net keeps one driver and at least one load
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1 || ($loads == 0 && [llength [$net getBTerms]] == 0)} {
    error "eco: net $net_name has $drivers drivers and $loads loads after the edits"
  }
}

# the touched nets lose their wires and are routed again; every other wire stays
foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/reports/eco_drc.rpt -droute_end_iter $route_iterations
set antennas [check_antennas -report_file $out/reports/eco_antennas.rpt]

# the base layers stay: same cells, masters, places and orientations
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] ||
      [dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: cell $name differs from the base layout"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $base_cells]} {
  error "eco: $changed cells differ from the base layout, and it holds [llength [$block getInsts]] against [dict size $base_cells]"
}

# spares used and left
set used {}
foreach {name pins} $eco_edits {
  if {[string match spare_* $name]} {
    dict set used $name 1
  }
}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie_* $name]} continue
  set master [[$inst getMaster] getName]
  dict incr spares $master
  if {[dict exists $used $name]} {
    dict incr spares_used $master
  }
}
set report [open $out/reports/eco_spares.rpt w]
puts $report [format "%-18s %6s %6s %6s" cell spares used left]
foreach master [lsort [dict keys $spares]] {
  set count [dict get $spares $master]
  set taken [expr {[info exists spares_used] && [dict exists $spares_used $master] ? [dict get $spares_used $master] : 0}]
  puts $report [format "%-18s %6d %6d %6d" $master $count $taken [expr {$count - $taken}]]
}
close $report
puts "eco: [expr {[llength $eco_edits] / 2}] cells rewired ([dict size $used] spares), [llength $made] nets made,\
  [dict size $touched] nets routed again, $antennas antenna nets"

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
