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

# inputs arrive with slow edges from the top's wires. Each input's port buffer is sized by the pin capacitance it
# drives, and the buffer and the pin's own net are kept from repair so that the buffer stays the first cell behind
# the pin, since hold repair had put delay cells there or swapped the buffer for one, whose delay grows most with a
# slow edge.
set sized 0
foreach port [get_ports -filter "direction == input"] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL" || [get_full_name $port] in $unbuffered_inputs} continue
  set loads [$net getITerms]
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    error "input [get_full_name $port] does not drive one port buffer"
  }
  set load 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]] -filter "direction == input"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set lib_pin [lindex [get_lib_pins -quiet */$master/[get_property $pin lib_pin_name]] 0]
    if {$lib_pin ne ""} {
      set load [expr {$load + [get_property $lib_pin capacitance]}]
    }
  }
  foreach {floor cell} $input_buffer_sizes {
    if {$load >= $floor} {
      break
    }
  }
  if {[[$inst getMaster] getName] ne $cell} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    incr sized
  }
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "input port buffers: $sized resized, kept from repair with their pin nets"
