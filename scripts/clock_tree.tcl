# usage, from the project root: OWN_DB=ODB OWN_CORNER=slow|fast [OWN_SPEF=SPEF]
#   [OWN_SDC_EXTRA=SDC] [OWN_INSERTION=PS] [OWN_SKEW=PS]
#   openroad -exit scripts/clock_tree.tcl

set ::env(OWN_CHECK) clock_tree
source scripts/timing_setup.tcl
set insertion_limit [expr {[info exists ::env(OWN_INSERTION)] ? $::env(OWN_INSERTION) : 300}]
set skew_limit [expr {[info exists ::env(OWN_SKEW)] ? $::env(OWN_SKEW) : 30}]

# register clock pins of each clock, without macros, clock gates and spare
# flops; the macro clocks hang on early taps by design
sta::worst_slack_cmd max
set figures {}
set missed 0
set spare_sinks 0
foreach clock {core_clk hclk} {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spare_sinks
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      own_fail clock_tree "no clock arrival at [get_full_name $pin]"
    }
    lappend latencies $arrival
  }
  if {![llength $latencies]} {
    own_fail clock_tree "no register is clocked by $clock"
  }

  set latest [tcl::mathfunc::max {*}$latencies]
  set earliest [tcl::mathfunc::min {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set skew [expr {$latest - $earliest}]
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set missed 1
  }
  lappend figures [format "%s %d sinks insertion max %.1f mean %.1f skew %.1f ps" \
    $clock [llength $latencies] $latest $mean $skew]
}

set verdict [expr {$missed ? "FAIL" : "PASS"}]
puts "$verdict clock_tree $corner: [join $figures {, }] (limits $insertion_limit and $skew_limit ps,\
  $constraints, $parasitics), spare flops on a clock counted apart: $spare_sinks"
exit $missed
