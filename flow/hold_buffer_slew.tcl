set hold_slew_limit 110.0
set hold_buffers 0
set hold_over {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match HB* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr hold_buffers
  set slew [get_property [get_pins [$inst getName]/Y] slew_max]
  if {$slew > $hold_slew_limit} {
    lappend hold_over [list [$inst getName] [[$inst getMaster] getName] $slew]
  }
}
puts "hold buffers: $hold_buffers HB cells, [llength $hold_over] with output transition over $hold_slew_limit ps"
foreach entry $hold_over {
  puts "hold buffers: [lindex $entry 0] ([lindex $entry 1]) [format %.1f [lindex $entry 2]] ps"
}

# each such hold cell gets a BUFx2 after it, which takes its load and adds
# delay on the same path
foreach entry $hold_over {
  set name [lindex $entry 0]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [get_nets -of_objects [get_pins $name/Y]]] \
    -buffer_name ${name}_drive -net_name ${name}_drive_net
}
