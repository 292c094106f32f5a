# usage, from the project root: OWN_DB=ODB OWN_CORNER=slow|fast [OWN_SPEF=SPEF]
#   [OWN_SDC_EXTRA=SDC] openroad -exit scripts/eco_figures.tcl
#
# A revision is timed with its own constraints: A0 with func.sdc alone, B0
# with OWN_SDC_EXTRA=constraints/b0.sdc as well. Endpoints and nets of spare
# cells (spare_*) are counted apart.

set ::env(OWN_CHECK) eco_figures
source scripts/timing_setup.tcl
sta::worst_slack_cmd max

if {$corner eq "fast"} {
  set margin 5
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -unique_paths_to_endpoint]
  set endpoints {}
  set slacks {}
  set spare_ends {}
  foreach end $ends {
    set name [get_full_name [[$end path] pin]]
    if {[string match spare_* $name]} {
      lappend spare_ends $name
      continue
    }
    lappend endpoints $name
    lappend slacks [$end slack]
  }
  set endpoints [lsort -unique $endpoints]
  set spare_ends [lsort -unique $spare_ends]
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
  puts "PASS eco_figures fast: [llength $endpoints] endpoints under $margin ps of hold slack\
    (worst [expr {$worst eq "" ? "none" : [format %.1f [expr {$worst * 1e12}]]}] ps, $constraints, $parasitics),\
    spare endpoints counted apart: [llength $spare_ends]"
  exit 0
}

# a net counts once, at its slowest pin
set limit 110
set nets 0
set over 0
set worst 0
set spare_nets 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins] || [llength [lsearch -all -inline [lmap pin $pins { sta::is_clock $pin }] 1]]} {
    continue
  }
  if {[string match spare_* [get_full_name $net]]} {
    incr spare_nets
    continue
  }
  incr nets
  set slowest 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
      set slowest $slew
    }
  }
  if {$slowest > $limit} {
    incr over
  }
  set worst [expr {max($worst, $slowest)}]
}
if {!$nets} {
  own_fail eco_figures "no data net found"
}
puts "PASS eco_figures slow: $over of $nets data nets over $limit ps of transition\
  (worst [format %.1f $worst] ps, $constraints, $parasitics), spare tie nets counted apart: $spare_nets"
