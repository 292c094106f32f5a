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

# Leaf groups are cut into vertical strips, and each strip is walked down its
# west half and up its east half, so that chain ends stay near the scan ports
# on the north edge. Groups behind the same clock gate are kept together
# within a half, because gated and free branches differ most in arrival.
proc scan_order {flops parts top leaf_of gate_of place_of} {
  set members [dict create]
  foreach inst $flops {
    dict lappend members [dict get $leaf_of $inst] $inst
  }
  set groups {}
  dict for {leaf insts} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [dict get $place_of $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $insts]
    set gate [dict get $gate_of [lindex $insts 0]]
    set cluster [expr {$gate eq "none" ? "leaf $leaf" : "gate $gate"}]
    lappend groups [list $leaf $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] $cluster $insts]
  }

  set order {}
  foreach strip [scan_split [lsort -integer -index 2 $groups] $parts] {
    if {![llength $strip]} {
      continue
    }
    set cursor [list [lindex $strip 0 2] $top]
    lassign [scan_split $strip 2] west east
    foreach half [list $west $east] direction {-decreasing -increasing} {
      set clusters [dict create]
      foreach group $half {
        dict lappend clusters [lindex $group 4] $group
      }
      set keyed {}
      dict for {cluster members} $clusters {
        set sum_y 0
        set count 0
        foreach group $members {
          incr sum_y [expr {[lindex $group 1] * [lindex $group 3]}]
          incr count [lindex $group 1]
        }
        lappend keyed [list $members [expr {$sum_y / $count}]]
      }

      foreach entry [lsort -integer $direction -index 1 $keyed] {
        set members [lindex $entry 0]
        set by_leaf [dict create]
        foreach group $members {
          dict set by_leaf [lindex $group 0] [lindex $group 5]
        }
        set leaves [lindex [scan_path [lmap group $members { list [lindex $group 0] [lindex $group 2] [lindex $group 3] }] $cursor] 0]
        foreach leaf $leaves {
          set items [lmap inst [dict get $by_leaf $leaf] { list $inst {*}[dict get $place_of $inst] }]
          lassign [scan_path $items $cursor] path cursor
          lappend order {*}$path
        }
      }
    }
  }

  set chains {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $order] / $parts}]
    set last [expr {($part + 1) * [llength $order] / $parts - 1}]
    lappend chains [lrange $order $first $last]
  }
  return $chains
}

# crossings and link length
proc scan_crossings {flops leaf_of gate_of place_of} {
  set leaves 0
  set gates 0
  set length 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[dict get $leaf_of $from] ne [dict get $leaf_of $to]} {
      incr leaves
    }
    if {[dict get $gate_of $from] ne [dict get $gate_of $to]} {
      incr gates
    }
    lassign [dict get $place_of $from] from_x from_y
    lassign [dict get $place_of $to] to_x to_y
    incr length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  }
  list $leaves $gates $length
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

set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
if {$scan_count != [dict size $traced]} {
  error "scan_order: the chains hold [dict size $traced] of $scan_count scan flops"
}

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
  $core_chains $top $leaf_of $gate_of $place_of]
lappend chains {*}[scan_order [lindex $old_chains end] 1 $top $leaf_of $gate_of $place_of]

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
set loose {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # a buffer right after the port stays
  set inputs [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
  if {[llength $inputs] == 1 && [string match BUF* [[[lindex $inputs 0] getMaster] getName]]} {
    set buffered [scan_pin_net [lindex $inputs 0] 1]
    if {$buffered ne "NULL"} {
      set net $buffered
    }
  }

  foreach inst [lindex $chains $chain] {
    set pin [$inst findITerm SI]
    set old [$pin getNet]
    if {$old ne $net} {
      if {$old ne "NULL"} {
        lappend loose [$old getName]
        $pin disconnect
      }
      $pin connect $net
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne $net} {
    if {$old ne "NULL"} {
      $bterm disconnect

      # Repair can leave the port's name on a net that also feeds logic. Kept
      # under that name, the net would be written out as the port itself and
      # drive it a second time, so it is renamed.
      if {[$old getName] eq [$bterm getName] && ![$old rename "scan_out_${chain}_fanout"]} {
        error "scan_order: [$old getName] cannot be renamed"
      }
      lappend loose [$old getName]
    }
    $bterm connect $net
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
set lines [list [format "%-6s %7s %7s %7s %7s %7s %9s %9s" chain flops \
  "leaf" "leaf" "gate" "gate" "length" "length"]]
lappend lines [format "%-6s %7s %7s %7s %7s %7s %9s %9s" "" "" before after before after "before" "after"]
set totals {0 0 0 0 0 0 0}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_crossings [lindex $old_chains $chain] $leaf_of $gate_of $place_of] leaves_before gates_before length_before
  lassign [scan_crossings [lindex $chains $chain] $leaf_of $gate_of $place_of] leaves_after gates_after length_after
  set row [list [llength [lindex $chains $chain]] $leaves_before $leaves_after $gates_before $gates_after $length_before $length_after]
  set totals [lmap total $totals value $row { expr {$total + $value} }]
  lappend lines [format "%-6s %7d %7d %7d %7d %7d %9.0f %9.0f" $chain {*}[lrange $row 0 4] \
    [expr {double($length_before) / $micron}] [expr {double($length_after) / $micron}]]
}
lappend lines [format "%-6s %7d %7d %7d %7d %7d %9.0f %9.0f" total {*}[lrange $totals 0 4] \
  [expr {double([lindex $totals 5]) / $micron}] [expr {double([lindex $totals 6]) / $micron}]]
lappend lines ""
lappend lines "leaf: shift links between flops on different clock leaf nets"
lappend lines "gate: shift links between flops behind different clock gates, or one gated and one not"
lappend lines "length: summed distance of the shift links in um"
lappend lines "$removed_buffers buffers and $removed_nets nets of the old links removed"
set out [open $::env(SCP_SCAN_REPORT)/order.txt w]
foreach line $lines {
  puts $out $line
  puts "scan_order: $line"
}
close $out
puts [format "scan_order: %d flops in %d chains reordered in %.1f s" [dict size $traced] $chain_count \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
