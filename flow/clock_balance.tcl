# leaf balance of the register tree
# The tree builder leaves some 35 ps between the mean arrivals of its leaf
# nets, most of it between branches of the H-tree, since it has a single
# buffer size. A leaf net whose registers are clocked more than
# clock_balance_step ps before the reference gets one more BUFx12f in front of
# its leaf buffer, which delays it by about one stage. The reference is the
# 90th percentile of the leaf means, so that a few late leaves, such as those
# whose parent also feeds a macro's clock buffer, don't move it.
set clock_balance_step 16.0
set clock_balance_master BUFx12f_ASAP7_75t_L

proc clock_leaf_means {} {
  set sums {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    dict lappend sums [$leaf getName] [get_property $pin arrival_max_rise]
  }
  set means {}
  dict for {leaf values} $sums {
    dict set means $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

set block [ord::get_db_block]
set means [clock_leaf_means]
set sorted [lsort -real [dict values $means]]
set reference [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
set delayed 0
dict for {name mean} $means {
  if {$reference - $mean <= $clock_balance_step} {
    continue
  }
  insert_buffer -buffer_cell $clock_balance_master -load_pins [list "$name/A"] \
    -buffer_name clock_balance_$delayed -net_name clock_balance_net_$delayed
  incr delayed
}
puts "clock balance: [dict size $means] leaf buffers, reference arrival [format %.1f $reference] ps (90th percentile), $delayed delayed by one stage"
