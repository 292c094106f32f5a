# chains 0 to 14 take the core_clk flops in balanced vertical strips, chain 15
# the hclk flops; SDFH has only QN, so every flop inverts the shifted bit

set block [ord::get_db_block]
set chain_count 16
set core_chains 15

proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# down the west half of the strip and back up the east half, so that both
# ends lie near the scan ports on the north edge
proc order_strip {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst {*}[center $inst]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $keyed 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $keyed $half end]]
  lmap entry [concat $down $up] { lindex $entry 0 }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $term connect $net
  }
  return $net
}

# strips of equal count
set core_flops [scan_flops core_clk]
set bus_flops [scan_flops hclk]
if {[llength $core_flops] < $core_chains || ![llength $bus_flops]} {
  error "scan: [llength $core_flops] core_clk and [llength $bus_flops] hclk scan flops"
}
set keyed [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[center $inst] }]]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $keyed] / $core_chains}]
  set last [expr {($chain + 1) * [llength $keyed] / $core_chains - 1}]
  lappend chains [order_strip [lmap entry [lrange $keyed $first $last] { lindex $entry 0 }]]
}
lappend chains [order_strip $bus_flops]

# stitch
set record {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]

  # a chain must not end on a synchronizer's first stage, which would then
  # drive a scan output as well as its second stage
  if {[string match *stage1* [[lindex $flops end] getName]]} {
    set index [lsearch -not -glob [lmap inst $flops { $inst getName }] *stage1*]
    if {$index < 0} {
      error "scan: every flop of chain $chain is a synchronizer first stage"
    }
    set moved [lindex $flops $index]
    set flops [linsert [lreplace $flops $index $index] end $moved]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $previous

  set clock [expr {$chain < $core_chains ? "core_clk" : "hclk"}]
  lappend record [dict create \
    chain $chain clock $clock scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]" \
    length [llength $flops] inverted [expr {[llength $flops] % 2}] \
    flops [lmap inst $flops { $inst getName }]]
}

# chain record for the shift simulation
file mkdir $::env(SCP_SCAN_REPORT)
set out [open $::env(SCP_SCAN_REPORT)/chains.json w]
puts $out "\["
set entries {}
foreach entry $record {
  set names [lmap name [dict get $entry flops] { format {"%s"} [string map {\\ \\\\ \" \\\"} $name] }]
  lappend entries [format {{"chain": %d, "clock": "%s", "scan_in": "%s", "scan_out": "%s", "length": %d, "inverted": %s, "flops": [%s]}} \
    [dict get $entry chain] [dict get $entry clock] [dict get $entry scan_in] [dict get $entry scan_out] \
    [dict get $entry length] [expr {[dict get $entry inverted] ? "true" : "false"}] [join $names ", "]]
}
puts $out [join $entries ",\n"]
puts $out "\]"
close $out

foreach entry $record {
  puts "scan: chain [dict get $entry chain] on [dict get $entry clock], [dict get $entry length] flops"
}
