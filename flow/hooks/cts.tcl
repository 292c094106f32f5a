set block [ord::get_db_block]

# macro clock pins on the register tree
# Each macro takes the input net of the nearest leaf buffer of the register
# tree, one buffer stage ahead of the flops, so that its read data launches
# early and its inputs keep the hold margin the macros need.
set leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_leaf_* $name]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set box [$inst getBBox]
  lappend leaves [list $name $input [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "cts: [llength $leaves] leaf buffers, such as [lindex [lindex $leaves 0] 0]"
foreach entry $::scp_macro_clocks {
  lassign $entry macro pin_name root
  set inst [$block findInst $macro]
  set iterm [$inst findITerm $pin_name]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf name input x0 y0 x1 y1
    if {![string match *_${root}_regs $name]} {
      continue
    }
    set distance [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $input
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    puts "cts: no leaf buffer of $root, $macro/$pin_name stays on it"
    $iterm connect [$block findNet $root]
    continue
  }
  $iterm connect $best
  puts "cts: $macro/$pin_name on [$best getName], [expr {$best_distance / 1000.0}] um from its leaf buffer"
}

# port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again before timing repair
set ::clock_tree_built 1
source $::env(SCP_FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# setup repair makes one pass over the failing endpoints, because further
# passes only traded the same paths back and forth; hold repair follows
repair_timing_helper -setup -max_passes 1
repair_timing_helper -hold
detailed_placement
check_placement -verbose
