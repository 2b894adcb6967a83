set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] SRAMs match $pattern"
  }
  return [lindex $found 0]
}

# sram column along the east edge, three facing pairs from north to south
set sram_master [[ord::get_db] findMaster $sram]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set pairs {
  {*u_bank.*_i.* *u_bank.*_q.*}
  {*lane*0*.u_even.* *lane*0*.u_odd.*}
  {*lane*1*.u_even.* *lane*1*.u_odd.*}
}
set core [[ord::get_db_block] getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set band_height [expr {($core_high - $core_low - 2 * $sram_seam_gap) / 3 - 2 * $sram_height}]
set pair_height [expr {2 * $sram_height + $band_height}]
set column_x [expr {$die_width - $sram_width - $sram_edge_margin}]
puts [format "sram bands %.2f um" $band_height]

set pair_top $core_high
foreach pair $pairs {
  lassign $pair upper lower
  place_macro -macro_name [[find_sram $upper] getName] -exact -orientation R0 \
    -location [list $column_x [expr {$pair_top - $sram_height}]]
  place_macro -macro_name [[find_sram $lower] getName] -exact -orientation MX \
    -location [list $column_x [expr {$pair_top - $pair_height}]]

  # keep-outs along the pin edges of the band
  set band_low [expr {$pair_top - $pair_height + $sram_height}]
  set band_high [expr {$band_low + $band_height}]
  odb::dbBlockage_create $block [expr {round($column_x * $dbu)}] [expr {round($band_low * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round(($band_low + $halo_pins) * $dbu)}]
  odb::dbBlockage_create $block [expr {round($column_x * $dbu)}] [expr {round(($band_high - $halo_pins) * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($band_high * $dbu)}]
  set pair_top [expr {$pair_top - $pair_height - $sram_seam_gap}]
}

# channel between the column and the main logic
odb::dbBlockage_create $block [expr {round(($column_x - $halo_west) * $dbu)}] 0 \
  [expr {round($column_x * $dbu)}] [expr {round($die_height * $dbu)}]
cut_rows -halo_width_x 0 -halo_width_y 0
