# clock nets whose wires an edit below made stale
set ::clock_eco_touched {}

proc clock_eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::clock_eco_touched [$net getName]] < 0} {
    lappend ::clock_eco_touched [$net getName]
  }
}

# The stage's own list covers the nets of added, resized and moved cells. A
# sink pin moved to another net, and the net of a removed buffer's input, are
# on none of those cells, so their wires are destroyed here.
proc clock_eco_nets {} {
  set block [ord::get_db_block]
  set names {}
  foreach name $::clock_eco_touched {
    if {[$block findNet $name] ne "NULL"} {
      lappend names $name
    }
  }
  return $names
}

proc clock_eco_destroy_wires {block} {
  set destroyed 0
  foreach name [clock_eco_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "clock eco: wires of $destroyed clock nets with moved pins destroyed"
}

proc clock_eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_eco_is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# register clock pins of core_clk without macros and clock gates, as
# {iterm arrival} with the latest arrival over the corners in ps
proc clock_eco_sinks {} {
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [clock_eco_is_gate $inst]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend sinks [list $iterm [get_property $pin arrival_max_rise]]
  }
  return $sinks
}

proc clock_eco_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  get_property $pin arrival_max_rise
}

# clock-pin transition
# Sign-off takes the 60 ps limit at the typical corner, which this flow does
# not load. The typical slew runs at about 0.92 of the slow one, so 60 ps TT
# is 65 ps here. The 62 ps used leaves 3 ps for a rerouted leaf that comes
# out longer than its estimate, and stays above the 61 ps pins that pass at
# some 56 ps TT.
# A failing leaf gets a twin of its buffer on the same input net, which takes
# the sinks nearer to the failing pins than to the buffer and is placed at
# their centre. The stage count stays as it was.
proc clock_eco_slew {block {threshold 62.0}} {
  set unit [$block getDbUnitsPerMicron]
  set failing {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $threshold} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict lappend failing [[$iterm getNet] getName] $iterm
  }

  set index 0
  dict for {name pins} $failing {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    set leaf [$driver getInst]
    if {[$leaf findITerm A] eq "NULL" || [clock_eco_is_gate $leaf]} {
      puts "clock eco: $name is not driven by a buffer and stays as it is"
      continue
    }
    lassign [clock_eco_center $leaf] leaf_x leaf_y
    set far_x 0
    set far_y 0
    foreach iterm $pins {
      lassign [clock_eco_center [$iterm getInst]] x y
      set far_x [expr {$far_x + $x / double([llength $pins])}]
      set far_y [expr {$far_y + $y / double([llength $pins])}]
    }

    # two rounds of nearest centre, the failing pins as the first far centre
    for {set round 0} {$round < 2} {incr round} {
      set far {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [clock_eco_center [$iterm getInst]] x y
        if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $leaf_x) + abs($y - $leaf_y)} {
          lappend far [list $iterm $x $y]
        }
      }
      set far_x [expr {round([tcl::mathop::+ {*}[lmap entry $far { lindex $entry 1 }]] / double([llength $far]))}]
      set far_y [expr {round([tcl::mathop::+ {*}[lmap entry $far { lindex $entry 2 }]] / double([llength $far]))}]
    }

    set twin [odb::dbInst_create $block [$leaf getMaster] clock_eco_leaf_$index]
    set twin_net [odb::dbNet_create $block clock_eco_leaf_net_$index]
    $twin_net setSigType CLOCK
    set input [[$leaf findITerm A] getNet]
    [$twin findITerm A] connect $input
    [$twin findITerm Y] connect $twin_net
    foreach entry $far {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    set box [$leaf getBBox]
    $twin setLocation [expr {$far_x - [$box getDX] / 2}] [expr {$far_y - [$box getDY] / 2}]
    $twin setPlacementStatus PLACED
    clock_eco_touch $net
    clock_eco_touch $input
    clock_eco_touch $twin_net
    puts [format "clock eco: %s split, %d of its sinks on clock_eco_leaf_%d at (%.1f, %.1f) um, %.1f um from %s" \
      $name [llength $far] $index [expr {$far_x / double($unit)}] [expr {$far_y / double($unit)}] \
      [expr {(abs($far_x - $leaf_x) + abs($far_y - $leaf_y)) / double($unit)}] [$leaf getName]]
    incr index
  }
  puts "clock eco: [dict size $failing] leaf nets with clock pins over $threshold ps, $index split"
}

# slow tree nets
# The tree builder can leave a branch buffer of the clock-gate tree far from
# the leaf buffers that it drives: in signoff-05 clkbuf_2_0_0_core_clk sat
# some 45 um east of its 16 leaf buffers, whose 36 fF at the end of the M5
# wire read 156 ps on the placement estimate and up to 283.9 ps extracted,
# over the 150 ps transition limit. A net of the tree whose sinks are all
# buffers, inverters or clock gates, and whose slowest sink is over the
# threshold on the estimate, gets a relay buffer of its driver's master at the
# centre of its far sinks, which then hang on the relay, so that the long wire
# ends on one input. Register leaf nets are left to clock_eco_slew, which
# keeps their stage count.
proc clock_eco_tree_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]
        && ![string match {*INV*} [[[$iterm getInst] getMaster] getName]]
        && ![clock_eco_is_gate [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

proc clock_eco_pin_slew {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
}

proc clock_eco_relay {block {threshold 80.0} {prefix clock_eco_relay}} {
  set unit [$block getDbUnitsPerMicron]
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL" || [clock_eco_is_gate $inst] || ![clock_eco_tree_net $net]} {
      continue
    }
    set pins {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [set slew [clock_eco_pin_slew $iterm]] > $threshold} {
        lappend pins $iterm
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $pins]} {
      lappend slow [list $net $pins $worst]
    }
  }

  set index 0
  foreach entry $slow {
    lassign $entry net pins worst
    set driver [[$net getFirstOutput] getInst]
    lassign [clock_eco_center $driver] driver_x driver_y
    set far_x [expr {[tcl::mathop::+ {*}[lmap iterm $pins { lindex [clock_eco_center [$iterm getInst]] 0 }]] / double([llength $pins])}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap iterm $pins { lindex [clock_eco_center [$iterm getInst]] 1 }]] / double([llength $pins])}]
    # two rounds of nearest centre, the slow pins as the first far centre
    for {set round 0} {$round < 2} {incr round} {
      set far {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [clock_eco_center [$iterm getInst]] x y
        if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
          lappend far [list $iterm $x $y]
        }
      }
      if {![llength $far]} {
        break
      }
      set far_x [expr {round([tcl::mathop::+ {*}[lmap e $far { lindex $e 1 }]] / double([llength $far]))}]
      set far_y [expr {round([tcl::mathop::+ {*}[lmap e $far { lindex $e 2 }]] / double([llength $far]))}]
    }
    if {![llength $far]} {
      puts [format "clock eco: %s at %.1f ps has no sink nearer its slow pins than its driver, stays as it is" [$net getName] $worst]
      continue
    }
    set relay [odb::dbInst_create $block [$driver getMaster] ${prefix}_$index]
    set relay_net [odb::dbNet_create $block ${prefix}_net_$index]
    $relay_net setSigType CLOCK
    [$relay findITerm A] connect $net
    [$relay findITerm Y] connect $relay_net
    foreach e $far {
      set iterm [lindex $e 0]
      $iterm disconnect
      $iterm connect $relay_net
    }
    set box [$driver getBBox]
    $relay setLocation [expr {$far_x - [$box getDX] / 2}] [expr {$far_y - [$box getDY] / 2}]
    $relay setPlacementStatus PLACED
    clock_eco_touch $net
    clock_eco_touch $relay_net
    puts [format "clock eco: %s at %.1f ps, %d of its sinks on %s_%d at (%.1f, %.1f) um, %.1f um from %s" \
      [$net getName] $worst [llength $far] $prefix $index [expr {$far_x / double($unit)}] [expr {$far_y / double($unit)}] \
      [expr {(abs($far_x - $driver_x) + abs($far_y - $driver_y)) / double($unit)}] [$driver getName]]
    incr index
  }
  puts "clock eco: [llength $slow] tree nets with a sink over $threshold ps, $index relayed"
  return $index
}

# a load cell of the tree builder, whose output drives nothing
proc clock_eco_dummy {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# buffers and clock gate above a register, leaf first
proc clock_eco_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    lappend path $inst
    if {[clock_eco_is_gate $inst] || [$inst findITerm A] eq "NULL"} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

# late and early clock-gate subtrees
# A subtree is judged by the mean arrival of its registers against the mean
# of all registers. A late subtree loses its clock_balance buffers where it
# has them, or else its clock gate moves to the earliest gate-tree tap
# within tap_radius um that still has room. A tap whose gates all lead early
# subtrees gets one more BUFx12f in front of it, shared by the taps of the
# same parent net.
proc clock_eco_skew {block {late_margin 20.0} {early_margin 12.0} {tap_radius 25.0} {tap_loads 6}} {
  set unit [$block getDbUnitsPerMicron]
  set sinks [clock_eco_sinks]
  set reference [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]

  # subtrees by clock gate
  set subtrees {}
  set balance {}
  foreach sink $sinks {
    lassign $sink iterm arrival
    set path [clock_eco_path $iterm]
    set gate [lindex $path end]
    if {![clock_eco_is_gate $gate]} {
      continue
    }
    dict lappend subtrees [$gate getName] $arrival
    foreach inst [lrange $path 0 end-1] {
      if {[string match clock_balance_* [$inst getName]]} {
        dict set balance [$gate getName] [$inst getName] $inst
      }
    }
  }
  set means {}
  dict for {name arrivals} $subtrees {
    dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }

  # gate-tree taps, the nets that clock the gates
  set taps {}
  foreach inst [$block getInsts] {
    if {![clock_eco_is_gate $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      dict lappend taps [$net getName] $inst
    }
  }

  # every arrival is read before the first edit
  set tap_arrivals {}
  foreach name [dict keys $taps] {
    dict set tap_arrivals $name [clock_eco_arrival [[$block findNet $name] getFirstOutput]]
  }

  # late subtrees
  set removed 0
  set moved 0
  dict for {name mean} $means {
    if {$mean - $reference <= $late_margin} {
      continue
    }
    set gate [$block findInst $name]
    if {[dict exists $balance $name]} {
      dict for {buffer_name buffer} [dict get $balance $name] {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        clock_eco_touch $input
        incr removed
      }
      puts [format "clock eco: %s at %+.1f ps, %d clock_balance buffers removed" \
        $name [expr {$mean - $reference}] [dict size [dict get $balance $name]]]
      continue
    }

    set clock_pin [$gate findITerm CLK]
    set tap [$clock_pin getNet]
    set tap_arrival [dict get $tap_arrivals [$tap getName]]
    lassign [clock_eco_center $gate] gate_x gate_y
    set best ""
    set best_error [expr {$mean - $reference}]
    dict for {other gates} $taps {
      if {$other eq [$tap getName] || [llength $gates] >= $tap_loads} {
        continue
      }
      set driver [[[$block findNet $other] getFirstOutput] getInst]
      lassign [clock_eco_center $driver] x y
      if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($unit) > $tap_radius} {
        continue
      }
      set error [expr {abs($mean - $reference - ($tap_arrival - [dict get $tap_arrivals $other]))}]
      if {$error < $best_error - 5.0} {
        set best $other
        set best_error $error
      }
    }
    if {$best eq ""} {
      puts [format "clock eco: %s at %+.1f ps, no earlier tap within %.0f um" $name [expr {$mean - $reference}] $tap_radius]
      continue
    }
    set new_tap [$block findNet $best]
    $clock_pin disconnect
    $clock_pin connect $new_tap
    dict lappend taps $best $gate
    clock_eco_touch $tap
    clock_eco_touch $new_tap
    puts [format "clock eco: %s at %+.1f ps, clock gate from %s to %s (%+.1f ps at the tap)" \
      $name [expr {$mean - $reference}] [$tap getName] $best \
      [expr {[dict get $tap_arrivals $best] - $tap_arrival}]]
    incr moved
  }

  # early taps, grouped by the net above them
  set early {}
  dict for {name gates} $taps {
    set net [$block findNet $name]
    set all_early 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set gate [$iterm getInst]
      if {[clock_eco_dummy $gate]} {
        continue
      }
      if {![clock_eco_is_gate $gate] || ![dict exists $means [$gate getName]]
          || $reference - [dict get $means [$gate getName]] <= $early_margin} {
        set all_early 0
      }
    }
    set driver [[$net getFirstOutput] getInst]
    if {$all_early && [$driver findITerm A] ne "NULL"} {
      dict lappend early [[[$driver findITerm A] getNet] getName] $driver
    }
  }
  set delayed 0
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  dict for {parent drivers} $early {
    set xs [lmap driver $drivers { lindex [clock_eco_center $driver] 0 }]
    set ys [lmap driver $drivers { lindex [clock_eco_center $driver] 1 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set buffer [odb::dbInst_create $block $master clock_eco_delay_$delayed]
    set net [odb::dbNet_create $block clock_eco_delay_net_$delayed]
    $net setSigType CLOCK
    set parent_net [$block findNet $parent]
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    foreach driver $drivers {
      set iterm [$driver findITerm A]
      $iterm disconnect
      $iterm connect $net
    }
    set box [$buffer getBBox]
    $buffer setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $buffer setPlacementStatus PLACED
    clock_eco_touch $parent_net
    clock_eco_touch $net
    puts [format "clock eco: %s delayed by clock_eco_delay_%d at (%.1f, %.1f) um" \
      [join [lmap driver $drivers { $driver getName }] {, }] $delayed [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
    incr delayed
  }
  puts [format "clock eco: reference %.1f ps, %d clock_balance buffers removed, %d clock gates moved, %d taps delayed by %d buffers" \
    $reference $removed $moved [tcl::mathop::+ 0 {*}[lmap {parent drivers} $early { llength $drivers }]] $delayed]
}
