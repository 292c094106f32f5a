set started [clock milliseconds]
set block [ord::get_db_block]
array unset ::scan_gate_of
set chain_count 16
set core_chains 15

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc scan_pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ($output ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
      return $net
    }
  }
  return NULL
}

# scan loads through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found [list flop $inst]
      } elseif {[scan_buffer $inst]} {
        set output [scan_pin_net $inst 1]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# nearest gate above a clock net
proc scan_gate {net} {
  set name [$net getName]
  if {[info exists ::scan_gate_of($name)]} {
    return $::scan_gate_of($name)
  }
  set gate none
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    } else {
      set input [scan_pin_net $inst 0]
      if {$input ne "NULL"} {
        set gate [scan_gate $input]
      }
    }
  }
  set ::scan_gate_of($name) $gate
}

# nearest neighbour path
proc scan_path {items start} {
  lassign $start from_x from_y
  set path {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $from_x) + abs([lindex $item 2] - $from_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] key from_x from_y
    set items [lreplace $items $best $best]
    lappend path $key
  }
  list $path [list $from_x $from_y]
}

# nearest neighbour path, then 2-opt from a fixed start with an open end
proc scan_tour {items start} {
  set path [lindex [scan_path $items $start] 0]
  set place [dict create]
  foreach item $items {
    dict set place [lindex $item 0] [lrange $item 1 2]
  }
  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  foreach key $path {
    lassign [dict get $place $key] x y
    lappend xs $x
    lappend ys $y
  }
  set last [llength $path]
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set a [expr {$i - 1}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set ax [lindex $xs $a]
        set ay [lindex $ys $a]
        set before [expr {abs([lindex $xs $i] - $ax) + abs([lindex $ys $i] - $ay)}]
        set after [expr {abs([lindex $xs $j] - $ax) + abs([lindex $ys $j] - $ay)}]
        if {$j < $last} {
          set c [expr {$j + 1}]
          set before [expr {$before + abs([lindex $xs $c] - [lindex $xs $j]) + abs([lindex $ys $c] - [lindex $ys $j])}]
          set after [expr {$after + abs([lindex $xs $c] - [lindex $xs $i]) + abs([lindex $ys $c] - [lindex $ys $i])}]
        }
        if {$after < $before} {
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set path [lreplace $path $a [expr {$j - 1}] {*}[lreverse [lrange $path $a [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  list $path [list [lindex $xs end] [lindex $ys end]]
}

# cut by flop count
proc scan_split {items parts} {
  set total 0
  foreach item $items {
    incr total [lindex $item 1]
  }
  set result [lrepeat $parts {}]
  set sum 0
  foreach item $items {
    set count [lindex $item 1]
    set part [expr {min($parts - 1, (2 * $sum + $count) * $parts / (2 * $total))}]
    lset result $part [linsert [lindex $result $part] end $item]
    incr sum $count
  }
  return $result
}

# Leaf groups are dealt into vertical strips by centroid, one strip a chain,
# and the group that straddles a strip boundary is split by x, so that the
# chains stay balanced to one flop.
proc scan_strips {groups parts} {
  set total 0
  foreach group $groups {
    incr total [lindex $group 1]
  }
  set strips {}
  set strip {}
  set taken 0
  set part 0
  set pending [lsort -integer -index 2 $groups]
  while {[llength $pending]} {
    set pending [lassign $pending group]
    lassign $group leaf count x y cluster insts
    set room [expr {($part + 1) * $total / $parts - $taken}]
    if {$count <= $room || $part == $parts - 1} {
      lappend strip $group
      incr taken $count
    } else {
      set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[scan_center $inst] }]]
      if {$room > 0} {
        lappend strip [scan_group $leaf $cluster [lmap entry [lrange $sorted 0 [expr {$room - 1}]] { lindex $entry 0 }]]
        incr taken $room
      }
      set pending [linsert $pending 0 [scan_group $leaf $cluster [lmap entry [lrange $sorted $room end] { lindex $entry 0 }]]]
    }
    if {$taken == ($part + 1) * $total / $parts && $part < $parts - 1} {
      lappend strips $strip
      set strip {}
      incr part
    }
  }
  lappend strips $strip
  return $strips
}

proc scan_group {leaf cluster insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [scan_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  list $leaf $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] $cluster $insts
}

# Each strip is walked down its east half and up its west half, so that the
# chain starts and ends near the scan ports on the north edge, with scan_in
# east of scan_out. Groups behind the same clock gate are kept together
# within a half, because gated and free branches differ most in arrival.
proc scan_order {flops parts top leaf_of gate_of} {
  set members [dict create]
  foreach inst $flops {
    dict lappend members [dict get $leaf_of $inst] $inst
  }
  set groups {}
  dict for {leaf insts} $members {
    set gate [dict get $gate_of [lindex $insts 0]]
    lappend groups [scan_group $leaf [expr {$gate eq "none" ? "leaf $leaf" : "gate $gate"}] $insts]
  }

  set chains {}
  foreach strip [scan_strips $groups $parts] {
    set order {}
    lassign [scan_split [lsort -integer -decreasing -index 2 $strip] 2] east west
    set cursor [list [lindex $east 0 2] $top]
    foreach half [list $east $west] direction {-decreasing -increasing} {
      set clusters [dict create]
      foreach group $half {
        dict lappend clusters [lindex $group 4] $group
      }
      set keyed {}
      dict for {cluster groups} $clusters {
        set sum_y 0
        set count 0
        foreach group $groups {
          incr sum_y [expr {[lindex $group 1] * [lindex $group 3]}]
          incr count [lindex $group 1]
        }
        lappend keyed [list $groups [expr {$sum_y / $count}]]
      }

      foreach entry [lsort -integer $direction -index 1 $keyed] {
        set groups [lindex $entry 0]
        set leaves [lindex [scan_path [lmap group $groups { list $group [lindex $group 2] [lindex $group 3] }] $cursor] 0]
        foreach group $leaves {
          set items [lmap inst [lindex $group 5] { list $inst {*}[scan_center $inst] }]
          lassign [scan_tour $items $cursor] path cursor
          lappend order {*}$path
        }
      }
    }
    lappend chains $order
  }
  return $chains
}

# instances and nets share one name space in the written netlist
proc scan_name {name} {
  set block [ord::get_db_block]
  set base $name
  set index 0
  while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    set name ${base}_[incr index]
  }
  return $name
}

proc scan_port_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# place a cell centered on a point, kept inside the core
proc scan_place {inst point} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  lassign $point x y
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_slew {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max
}

# repeaters on one link, evenly spaced along an L from driver to load
proc scan_repeat {net load from to count master} {
  set block [ord::get_db_block]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set span_x [expr {abs($to_x - $from_x)}]
  set length [expr {$span_x + abs($to_y - $from_y)}]
  set step_x [expr {$to_x < $from_x ? -1 : 1}]
  set step_y [expr {$to_y < $from_y ? -1 : 1}]
  set pins {}
  $load disconnect
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / ($count + 1)}]
    if {$distance <= $span_x} {
      set point [list [expr {$from_x + $step_x * $distance}] $from_y]
    } else {
      set point [list $to_x [expr {$from_y + $step_y * ($distance - $span_x)}]]
    }
    set buffer [odb::dbInst_create $block $master [scan_name scan_repeater]]
    set output [odb::dbNet_create $block [scan_name scan_link]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    scan_place $buffer $point
    lappend pins [$buffer findITerm A]
    set net $output
  }
  $load connect $net
  return $pins
}

# crossings and link length
proc scan_crossings {flops leaf_of gate_of place_of} {
  set leaves 0
  set gates 0
  set length 0
  set longest 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[dict get $leaf_of $from] ne [dict get $leaf_of $to]} {
      incr leaves
    }
    if {[dict get $gate_of $from] ne [dict get $gate_of $to]} {
      incr gates
    }
    lassign [dict get $place_of $from] from_x from_y
    lassign [dict get $place_of $to] to_x to_y
    set link [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    incr length $link
    set longest [expr {max($longest, $link)}]
  }
  list $leaves $gates $length $longest
}

# chains as built
set old_chains {}
set traced [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_order: scan_in\[$chain\] is missing or open"
  }
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan_order: chain $chain has [llength $loads] scan loads after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        error "scan_order: chain $chain ends on [$load getName]"
      }
      break
    }
    if {[dict exists $traced $load]} {
      error "scan_order: [$load getName] is reached twice"
    }
    dict set traced $load $chain
    lappend flops $load
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_order: chain $chain stops at [$load getName]"
    }
  }
  lappend old_chains $flops
}

# spare flops stand outside every chain
set scan_count 0
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_count
    } else {
      incr scan_count
    }
  }
}
if {$scan_count != [dict size $traced]} {
  error "scan_order: the chains hold [dict size $traced] of $scan_count scan flops"
}
puts "scan_order: $scan_count scan flops in the chains, $spare_count spare flops outside them"

# clock and place of each flop
set leaf_of [dict create]
set gate_of [dict create]
set place_of [dict create]
dict for {inst chain} $traced {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan_order: [$inst getName] has no clock"
  }
  dict set leaf_of $inst [$clock getName]
  dict set gate_of $inst [scan_gate $clock]
  dict set place_of $inst [scan_center $inst]
}

# new order
set top [[$block getDieArea] yMax]
set chains [scan_order [concat {*}[lrange $old_chains 0 [expr {$core_chains - 1}]]] \
  $core_chains $top $leaf_of $gate_of]
lappend chains {*}[scan_order [lindex $old_chains end] 1 $top $leaf_of $gate_of]

# A chain must not end on a synchronizer's first stage, which would then drive
# a scan output as well as its second stage. The last other flop is moved to
# the end instead.
set chains [lmap flops $chains {
  set names [lmap inst $flops { $inst getName }]
  if {[string match *stage1* [lindex $names end]]} {
    set index [lindex [lsearch -all -not -glob $names *stage1*] end]
    if {$index eq ""} {
      error "scan_order: a chain holds only synchronizer first stages"
    }
    set flops [linsert [lreplace $flops $index $index] end [lindex $flops $index]]
  }
  set flops
}]

# restitch
# Each scan port gets a buffer of its own next to it, as buffer_ports gives
# the other ports, and the old buffers after scan_in go with the loose nets.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set loose {}
set chain_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $port_master [scan_name scan_in_buffer_$chain]]
  set net [odb::dbNet_create $block [scan_name scan_in_${chain}_buffered]]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm Y] connect $net
  scan_place $buffer [scan_port_center $bterm]

  foreach inst [lindex $chains $chain] {
    set pin [$inst findITerm SI]
    set old [$pin getNet]
    if {$old ne "NULL"} {
      lappend loose [$old getName]
      $pin disconnect
    }
    $pin connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }
  lappend chain_ends $net

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect

    # Repair can leave the port's name on a net that also feeds logic. Kept
    # under that name, the net would be written out as the port itself and
    # drive it a second time, so it is renamed.
    if {[$old getName] eq [$bterm getName] && ![$old rename [scan_name scan_out_${chain}_fanout]]} {
      error "scan_order: [$old getName] cannot be renamed"
    }
    lappend loose [$old getName]
  }
}

# Nets left without loads are removed together with the buffers that drove
# them, back to a net that still has loads. The hold buffers of the old links
# go this way.
set removed_nets 0
set removed_buffers 0
while {[llength $loose]} {
  set loose [lassign $loose name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[scan_buffer $inst]} {
      set input [scan_pin_net $inst 0]
      if {$input ne "NULL"} {
        lappend loose [$input getName]
      }
      odb::dbInst_destroy $inst
      incr removed_buffers
    } else {
      $driver disconnect
    }
  }
  odb::dbNet_destroy $net
  incr removed_nets
}

# scan_out port buffers
set port_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if {$net eq "NULL"} {
    error "scan_order: a net named scan_out\[$chain\] is left over"
  }
  $bterm connect $net
  set buffer [odb::dbInst_create $block $port_master [scan_name scan_out_buffer_$chain]]
  [$buffer findITerm A] connect [lindex $chain_ends $chain]
  [$buffer findITerm Y] connect $net
  scan_place $buffer [scan_port_center $bterm]
  lappend port_buffers $buffer
}

# long shift links
# A link longer than scan_link_bound gets BUFx2 repeaters spread evenly along
# it, and a shift net whose load is still estimated over scan_link_slew gets
# one more at its middle. Routed links rose by up to 5.8 ps a um against
# about 2 in the placement estimate, so the bound is set by length and not
# by the estimate alone.
set scan_link_bound [expr {17 * [$block getDbUnitsPerMicron]}]
set scan_link_slew 120.0
set link_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set loads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend loads {*}[lmap inst [lindex $chains $chain] { $inst findITerm SI }]
  lappend loads [[lindex $port_buffers $chain] findITerm A]
}
set repaired [dict create length 0 slew 0]
set repeaters 0
set shift_pins $loads
foreach pass {length slew} {
  if {$pass eq "slew"} {
    detailed_placement
    estimate_parasitics -placement
    set loads $shift_pins
  }
  foreach load $loads {
    set net [$load getNet]
    set from [lrange [[$net getFirstOutput] getAvgXY] 1 2]
    set to [lrange [$load getAvgXY] 1 2]
    if {$pass eq "length"} {
      set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      set count [expr {int(ceil(double($length) / $scan_link_bound)) - 1}]
    } else {
      set count [expr {[scan_slew $load] > $scan_link_slew}]
    }
    if {$count > 0} {
      lappend shift_pins {*}[scan_repeat $net $load $from $to $count $link_master]
      dict incr repaired $pass
      incr repeaters $count
    }
  }
}
detailed_placement

# A load moved onto a repeater net after the first timing update kept its old
# transition through the next estimate, so delays are recomputed in full.
estimate_parasitics -placement
sta::delays_invalid

# chain record for the shift simulation
file mkdir $::env(SCP_SCAN_REPORT)
set out [open $::env(SCP_SCAN_REPORT)/chains.json w]
puts $out "\["
set entries {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set names [lmap inst $flops { format {"%s"} [string map {\\ \\\\ \" \\\"} [$inst getName]] }]
  lappend entries [format {{"chain": %d, "clock": "%s", "scan_in": "%s", "scan_out": "%s", "length": %d, "inverted": %s, "flops": [%s]}} \
    $chain [expr {$chain < $core_chains ? "core_clk" : "hclk"}] "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [llength $flops] [expr {[llength $flops] % 2 ? "true" : "false"}] [join $names ", "]]
}
puts $out [join $entries ",\n"]
puts $out "\]"
close $out

# crossings before and after
set micron [$block getDbUnitsPerMicron]
set columns "%-6s %6s %7s %7s %7s %7s %8s %8s %8s %8s"
set lines [list [format $columns chain flops leaf leaf gate gate length length longest longest]]
lappend lines [format $columns "" "" before after before after before after before after]
set totals {0 0 0 0 0 0 0 0 0}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_crossings [lindex $old_chains $chain] $leaf_of $gate_of $place_of] \
    leaves_before gates_before length_before longest_before
  lassign [scan_crossings [lindex $chains $chain] $leaf_of $gate_of $place_of] \
    leaves_after gates_after length_after longest_after
  set row [list [llength [lindex $chains $chain]] $leaves_before $leaves_after $gates_before $gates_after \
    $length_before $length_after $longest_before $longest_after]
  set totals [concat [lmap total [lrange $totals 0 6] value [lrange $row 0 6] { expr {$total + $value} }] \
    [lmap total [lrange $totals 7 8] value [lrange $row 7 8] { expr {max($total, $value)} }]]
  lappend lines [format $columns $chain {*}[lrange $row 0 4] \
    {*}[lmap value [lrange $row 5 8] { format %.0f [expr {double($value) / $micron}] }]]
}
lappend lines [format $columns total {*}[lrange $totals 0 4] \
  {*}[lmap value [lrange $totals 5 8] { format %.0f [expr {double($value) / $micron}] }]]

set worst 0
set worst_pin none
set over 0
foreach pin $shift_pins {
  set slew [scan_slew $pin]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  if {$slew > $scan_link_slew} {
    incr over
  }
}
lappend lines ""
lappend lines "leaf: shift links between flops on different clock leaf nets"
lappend lines "gate: shift links between flops behind different clock gates, or one gated and one not"
lappend lines "length: summed distance of the shift links between flops in um"
lappend lines "longest: longest shift link between flops in um"
lappend lines "$removed_buffers buffers and $removed_nets nets of the old links removed"
lappend lines [format "%d port buffers, %d repeaters on %d links over %.0f um and %d nets over %.0f ps" \
  [expr {2 * $chain_count}] $repeaters [dict get $repaired length] [expr {double($scan_link_bound) / $micron}] \
  [dict get $repaired slew] $scan_link_slew]
lappend lines [format "shift inputs: worst transition %.1f ps (%s), %d over %.0f ps" $worst $worst_pin $over $scan_link_slew]
set out [open $::env(SCP_SCAN_REPORT)/order.txt w]
foreach line $lines {
  puts $out $line
  puts "scan_order: $line"
}
close $out
puts [format "scan_order: %d flops in %d chains reordered in %.1f s" [dict size $traced] $chain_count \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
