set hold_slew_limit 110.0
set hold_buffers 0
set hold_over {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} {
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
