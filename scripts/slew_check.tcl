# usage, from the project root: OWN_DB=ODB OWN_CORNER=slow|fast
#   OWN_SLEW_LIMIT=PS [OWN_SPEF=SPEF] [OWN_SDC_EXTRA=SDC]
#   openroad -exit scripts/slew_check.tcl
#
# Lists every pin and output port of a data net whose transition is over the
# limit at the corner, and fails on any. Clock nets are left to sign-off's
# clock-pin slew limit, and the spare cells' tie nets (spare_*) are counted
# apart. A net without a pin, or a pin whose transition cannot be read, fails
# the check.

set ::env(OWN_CHECK) slew_check
source scripts/timing_setup.tcl
if {![info exists ::env(OWN_SLEW_LIMIT)] || ![string is double -strict $::env(OWN_SLEW_LIMIT)]} {
  own_fail slew_check "OWN_SLEW_LIMIT is not a number"
}
set limit $::env(OWN_SLEW_LIMIT)
sta::worst_slack_cmd max

set over {}
set pins_read 0
set worst 0.0
set spare_pins 0
foreach net [get_nets -hierarchical *] {
  set pins [get_pins -quiet -of_objects $net]
  if {[string match spare_* [get_full_name $net]]} {
    incr spare_pins [llength $pins]
    continue
  }
  set clock 0
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
  }
  if {$clock} {
    continue
  }
  foreach object $pins {
    set name [get_full_name $object]
    if {[catch {get_property $object slew_max} slew] || ![string is double -strict $slew]} {
      own_fail slew_check "no transition for $name"
    }
    incr pins_read
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      lappend over [list $name $slew]
    }
  }
}
# an output port's transition is read at the pin of its terminal, found by
# the terminal's own name (its bus port from get_ports -of_objects crashed
# the session)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [catch {get_property [sta::get_port_pin $port] slew_max} slew]
      || ![string is double -strict $slew]} {
    own_fail slew_check "no transition for port $name"
  }
  incr pins_read
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}
if {!$pins_read} {
  own_fail slew_check "no data pin found"
}
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts [format "over: %s %.1f ps" [lindex $entry 0] [lindex $entry 1]]
}
set summary [format "%d of %d data pins and ports over %s ps of transition at the %s corner (worst %.1f ps, %s, %s), spare tie pins counted apart: %d" \
  [llength $over] $pins_read $limit $corner $worst $constraints $parasitics $spare_pins]
if {[llength $over]} {
  puts "FAIL slew_check $corner: $summary"
  exit 1
}
puts "PASS slew_check $corner: $summary"
