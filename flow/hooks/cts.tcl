set block [ord::get_db_block]

# macro clock pins on the register tree
# Each macro gets a BUFx12f of its own, fed from the net one stage above the
# nearest leaf buffer of the register tree, so that it is clocked some 10 to
# 35 ps ahead of the flops without loading the register tree with the
# macros' 25 fF clock pins. The macro buffers of a branch hang on a feed
# buffer beside the branch buffer, because their wires of up to 55 um on the
# branch net itself made that quadrant of the register tree 7 ps late.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feeds {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_regs [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set feed [[[$driver getInst] findITerm A] getNet]
  set box [$inst getBBox]
  lappend feeds [list $feed [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $feeds]} {
  error "cts: no leaf buffer of the register tree"
}

set macro_pins {}
foreach entry $::scp_macro_clocks {
  lassign $entry macro pin_name root
  dict lappend macro_pins $macro $pin_name
}

set index 0
set macro_feeds {}
dict for {macro pin_names} $macro_pins {
  set inst [$block findInst $macro]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance 0
  foreach entry $feeds {
    lassign $entry feed feed_x feed_y
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }

  if {![dict exists $macro_feeds [$best getName]]} {
    set branch [[$best getFirstOutput] getInst]
    set feed_buffer [odb::dbInst_create $block $master macro_clkfeed_[dict size $macro_feeds]]
    set feed_net [odb::dbNet_create $block macro_clkfeed_net_[dict size $macro_feeds]]
    $feed_net setSigType CLOCK
    [$feed_buffer findITerm A] connect [[$branch findITerm A] getNet]
    [$feed_buffer findITerm Y] connect $feed_net
    set branch_box [$branch getBBox]
    $feed_buffer setLocation [$branch_box xMin] [$branch_box yMin]
    $feed_buffer setPlacementStatus PLACED
    dict set macro_feeds [$best getName] $feed_net
  }
  set best [dict get $macro_feeds [$best getName]]

  set buffer [odb::dbInst_create $block $master macro_clkbuf_$index]
  set net [odb::dbNet_create $block macro_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  $buffer setLocation [expr {$x - 2000}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: $macro on [$best getName] through macro_clkbuf_$index"
  incr index
}
global_connect
detailed_placement

# port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again before timing repair
set ::clock_tree_built 1
source $::env(SCP_FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# slow nets of the tree get a relay buffer at their far sinks (80 ps on the
# placement estimate, where the slowest other tree net read 62 ps)
source $::env(SCP_FLOW)/clock_eco.tcl
if {[clock_eco_relay $block 80.0 clock_relay]} {
  estimate_parasitics -placement
}

source $::env(SCP_FLOW)/clock_balance.tcl
detailed_placement

# scan chains by leaf buffer
source $::env(SCP_FLOW)/scan_order.tcl
estimate_parasitics -placement

# setup repair makes one pass over the failing endpoints, because further
# passes only traded the same paths back and forth; hold repair follows
repair_timing_helper -setup -max_passes 1
source $::env(SCP_FLOW)/hold_repair.tcl
detailed_placement
check_placement -verbose
