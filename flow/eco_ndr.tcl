# Non-default rules of kept wires, for a reroute of a routed database
#
# The clock tree's nets carry a non-default rule of double spacing. The
# router builds their wires under it, with tapers of default width at the
# pins, and its last pass finds no violation on them. A second
# detailed_route on the routed database, with no edit at all, found 820
# spacing violations in its first pass, every one of them naming a clock
# net, 700 of them against the M2 supply rails (runs/route-11.rst). The one
# read in full is a taper patch at a pin, of default width, 27 nm from a
# VDD rail: legal under the kit's rule (18 nm), a violation under the
# non-default rule (36 nm). Read back from the database, the taper appears
# to count under the rule. The deck has no such rule. A reroute therefore
# takes the rule off every net that keeps its wire, before detailed_route,
# and gives it back after, so that the database still names it; the nets
# whose wires were destroyed keep the rule and are routed under it.

# takes the rule off every routed net that has one; returns the pairs
proc eco_kept_ndr_off {block} {
  set kept {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    lappend kept $net $rule
    $net setNonDefaultRule NULL
  }
  puts "eco: non-default rule taken off [expr {[llength $kept] / 2}] nets that keep their wires"
  return $kept
}

proc eco_kept_ndr_on {kept} {
  foreach {net rule} $kept {
    $net setNonDefaultRule $rule
  }
  puts "eco: non-default rule given back to [expr {[llength $kept] / 2}] nets"
}
