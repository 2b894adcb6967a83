source flow/$::env(LEVEL).tcl
set_thread_count 4
source flow/libraries.tcl
read_verilog $netlist
link_design $design
read_sdc $sdc

# row height and track pitches from the technology
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
source $outline_script

# one row spare at the north and south edges keeps the rails inside the die
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site CoreSite

# tracks on the cells' grid, the upright layers' pitch across and the level ones' pitch up
proc layer_pitch {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[[[ord::get_db] getTech] findLayer $name] getPitch] / double($dbu)}]
}
set across [layer_pitch Metal2]
set up [layer_pitch Metal1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $across -y_offset 0 -y_pitch $up
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch [layer_pitch TopMetal1] -y_offset 1.46 -y_pitch [layer_pitch TopMetal1]
make_tracks TopMetal2 -x_offset 2.0 -x_pitch [layer_pitch TopMetal2] -y_offset 2.0 -y_pitch [layer_pitch TopMetal2]
set_routing_layers -signal $signal_layers

source $macro_script

# the wells of a row's end cells reach 0.24 um past it, so the rows stop whole sites short of the west and east edges,
# with half of NW.b (0.62 um) to spare. The core keeps the die's width, since the macros stand on those edges
set well_overhang 0.24
set well_space 0.62
set edge_inset [expr {ceil(($well_overhang + $well_space / 2) / $site_width) * $site_width}]
set block [ord::get_db_block]
set row_low [expr {round($edge_inset * $dbu)}]
set row_high [expr {round(($die_width - $edge_inset) * $dbu)}]
set trimmed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $row_low && [$box xMax] <= $row_high} continue
  set start [expr {max([$box xMin], $row_low)}]
  set end [expr {min([$box xMax], $row_high)}]
  set site [$row getSite]
  set spacing [$row getSpacing]
  set row_name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$end - $start >= $spacing} {
    odb::dbRow_create $block $row_name $site $start [$box yMin] $orient HORIZONTAL [expr {($end - $start) / $spacing}] $spacing
  }
  incr trimmed_rows
}
puts [format "rows %.2f um from the west and east edges, %d trimmed" $edge_inset $trimmed_rows]

source $pin_script

# the swap must come before the grid, which it cannot survive on this kit
source flow/scan_swap.tcl

# fences hold the swapped flops, so they come after the swap
if {[info exists fence_script]} {
  source $fence_script
}

source $pdn_script
source flow/edge_clearance.tcl

file mkdir $out
write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
report_design_area
