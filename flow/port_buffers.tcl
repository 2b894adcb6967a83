# repair shrank an output's port buffer to sg13g2_buf_1 while the path had slack at a 10 fF load, which left the top's
# long wire with a slow edge, so each output buffer is sized by its port's load and then kept from repair
set block [ord::get_db_block]
set sized 0
foreach port [get_ports -filter "direction == output"] {
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
  set wanted {}
  foreach {floor cell} $output_buffer_sizes {
    if {$load >= $floor} {
      set wanted $cell
      break
    }
  }
  set net [$block findNet [get_full_name $port]]
  if {$wanted eq "" || $net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    error "output [get_full_name $port] is driven by [$inst getName], not by a port buffer"
  }
  if {[[$inst getMaster] getName] ne $wanted} {
    $inst swapMaster [[ord::get_db] findMaster $wanted]
    incr sized
  }
  $inst setDoNotTouch 1
}
puts "output port buffers: $sized resized, [llength [get_ports -filter "direction == output"]] kept from repair"
