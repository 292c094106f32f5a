set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc clock_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock gate, or the root net, above a buffer
proc clock_source {inst} {
  set net [[$inst findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
  return [$net getName]
}

# registers far from their leaf buffer
# The tree builder clusters registers within 60 um, so a leaf net can reach
# a few registers some 60 um from its buffer, whose clock pins then get the
# slowest edges of the tree (the refill beat counter at 74 ps at the typical
# corner after routing). Such a register is moved to the nearest leaf buffer
# under the same clock gate.
set clock_stray_distance 30.0
set leaf_source {}
set strays {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf [$driver getInst]
  if {![dict exists $leaf_source [$leaf getName]]} {
    dict set leaf_source [$leaf getName] [clock_source $leaf]
  }
  lassign [clock_center $inst] x y
  lassign [clock_center $leaf] leaf_x leaf_y
  set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($unit)}]
  if {$distance > $clock_stray_distance} {
    lappend strays [list $iterm $leaf $x $y $distance]
  }
}

set moved 0
foreach entry $strays {
  lassign $entry iterm leaf x y distance
  set source [dict get $leaf_source [$leaf getName]]
  set best ""
  set best_distance $distance
  dict for {name other_source} $leaf_source {
    if {$other_source ne $source} {
      continue
    }
    lassign [clock_center [$block findInst $name]] other_x other_y
    set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($unit)}]
    if {$other_distance < $best_distance} {
      set best $name
      set best_distance $other_distance
    }
  }
  if {$best eq "" || $best_distance > $clock_stray_distance} {
    continue
  }
  $iterm disconnect
  $iterm connect [[[$block findInst $best] findITerm Y] getNet]
  puts [format "clock balance: %s from %s (%.1f um) to %s (%.1f um)" \
    [[$iterm getInst] getName] [$leaf getName] $distance $best $best_distance]
  incr moved
}
puts "clock balance: [llength $strays] registers over $clock_stray_distance um from their leaf buffer, $moved moved"

# overloaded branch buffers of the register tree
# The H-tree gives each branch the same area, so the branches over dense logic
# drive 12 to 14 leaf buffers where the others drive 5 to 9, and their
# registers were clocked some 10 ps late. Such a buffer gets a twin on its
# input net, which takes the leaf buffers on one side, and each of the two is
# placed at the centre of its own half.
set clock_split_loads 10
set clock_split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set split 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_*_core_clk_regs $name] || [string match clkbuf_leaf_* $name]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match clkbuf_leaf_* [$load getName]]} {
      lappend loads [list $iterm {*}[clock_center $load]]
    }
  }
  if {[llength $loads] <= $clock_split_loads} {
    continue
  }

  set xs [lmap entry $loads { lindex $entry 1 }]
  set ys [lmap entry $loads { lindex $entry 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set middle [expr {[llength $loads] / 2}]
  set twin [odb::dbInst_create $block $clock_split_master ${name}_split]
  set twin_net [odb::dbNet_create $block [$output getName]_split]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach entry [lrange $loads $middle end] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  foreach buffer [list $inst $twin] half [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]] {
    set count [llength $half]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $half { lindex $entry 1 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $half { lindex $entry 2 }]] / $count}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "clock balance: $name split, [expr {[llength $loads] - $middle}] of [llength $loads] leaf buffers on ${name}_split"
  incr split
}
puts "clock balance: $split branch buffers split"

# The nets changed by odb must be estimated again before any timing query,
# or the estimator stops with EST-0104.
estimate_parasitics -placement

# leaf balance of the register tree
# The tree builder leaves some 35 ps between the mean arrivals of its leaf
# nets, most of it between branches of the H-tree, since it has a single
# buffer size. A leaf net whose registers are clocked more than
# clock_balance_step ps before the reference gets one more BUFx12f in front of
# its leaf buffer, which delays it by about one stage. The reference is the
# 90th percentile of the leaf means, so that a few late leaves don't move it.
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
