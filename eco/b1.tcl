set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCP_B1_BASE)
read_sdc $::env(SCP_B1_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SCP_B1_SPEF)
}
source $::env(SCP_FLOW)/eco_procs.tcl
source $::env(SCP_FLOW)/eco_ndr.tcl
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set started [clock seconds]

# The change: a write to a read-only register ends in the two-cycle ERROR
# response, as another transfer size or an unaligned address does. The new
# term joins the slave's decode of bad transfers at the address phase:
#   bad_new = bad | (ahb_hwrite & read_only(ahb_haddr[11:2]))
# where read_only is haddr[11:7] == 0 and haddr[6:2] in {0, 2, 4, 5, 6, 9,
# 17, 19, 21}. Each gate is name, cell, then pin and signal pairs. A signal
# is a gate's output or one of bad, bad_n, write and haddr2 to haddr11. The
# lower decode is a minimal tree over the gates that every island holds.
set patch {
  upper_clear_8_7  NOR2x1  {A haddr7 B haddr8}
  upper_clear_10_9 NOR2x1  {A haddr9 B haddr10}
  upper_set        NAND2x1 {A upper_clear_8_7 B upper_clear_10_9}
  upper_clear      NOR2x1  {A upper_set B haddr11}
  write_upper_n    NAND2x1 {A write B upper_clear}
  lower_or         AO22x1  {A1 haddr3 A2 haddr4 B1 haddr5 B2 haddr6}
  lower_high       AO22x1  {A1 haddr3 A2 haddr5 B1 haddr2 B2 lower_or}
  lower_and_n      AOI21x1 {A1 haddr2 A2 haddr5 B haddr4}
  lower_mix        OAI21x1 {A1 haddr2 A2 haddr5 B lower_and_n}
  lower_top_n      AOI21x1 {A1 haddr4 A2 haddr5 B haddr6}
  lower_low        AOI22x1 {A1 haddr2 A2 haddr6 B1 lower_top_n B2 lower_mix}
  lower_match      NOR2x1  {A lower_high B lower_low}
  lower_miss       INVx2   {A lower_match}
}
set bad_ports {ahb_hsize[0] ahb_hsize[1] ahb_hsize[2] ahb_haddr[0] ahb_haddr[1]}

proc b1_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc b1_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

proc b1_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a port's net behind its input and hold buffers
proc b1_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "b1: no port $port"
  }
  set net [$bterm getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[b1_output $inst] getNet]
  }
}

# input ports and register or macro outputs that a net depends on
set b1_supports {}
proc b1_support {net} {
  set name [$net getName]
  if {[dict exists $::b1_supports $name]} {
    return [dict get $::b1_supports $name]
  }
  set support {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend support [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend support [$inst getName]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend support {*}[b1_support [$iterm getNet]]
        }
      }
    }
  }
  set support [lsort -unique $support]
  dict set ::b1_supports $name $support
  return $support
}

# The join is the one net that depends on exactly the size and the low
# address bits and feeds logic that depends on more: the decode of bad
# transfers or its inverse, as synthesis left it.
proc b1_find_join {block ports} {
  set ports [lsort $ports]
  set nets {}
  foreach port $ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set seen {}
  set joins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set pure [expr {[b1_support $net] eq $ports}]
    set leaves 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [b1_output $inst]
      if {[[$inst getMaster] isSequential] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        set leaves 1
        continue
      }
      set support [b1_support [$output getNet]]
      if {$support ne $ports} {
        set leaves 1
      }
      set inside 1
      foreach item $support {
        if {$item ni $ports} {
          set inside 0
        }
      }
      if {$inside} {
        lappend nets [$output getNet]
      }
    }
    if {$pure && $leaves} {
      lappend joins $net
    }
  }
  if {[llength $joins] != 1} {
    error "b1: [llength $joins] nets carry the decode of bad transfers\
      ([lmap net $joins { $net getName }]), one was expected"
  }
  return [lindex $joins 0]
}

# logic values of pins under case analysis on ports; the first call of
# each run sets every port, later calls only those that changed
set b1_cases {}
proc b1_simulate {values pins} {
  dict for {port value} $values {
    if {![dict exists $::b1_cases $port] || [dict get $::b1_cases $port] ne $value} {
      set_case_analysis $value [get_ports $port]
      dict set ::b1_cases $port $value
    }
  }
  return [lmap pin $pins { sta::pin_sim_logic_value $pin }]
}

proc b1_clear_cases {} {
  foreach port [dict keys $::b1_cases] {
    unset_case_analysis [get_ports $port]
  }
  set ::b1_cases {}
}

proc b1_sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc b1_read_only {address} {
  return [expr {$address in {0 2 4 5 6 9 17 19 21}}]
}

# find the join and its polarity
set join [b1_find_join $block $bad_ports]
set join_pin [b1_sta_pin [$join getFirstOutput]]
set polarity {}
for {set code 0} {$code < 32} {incr code} {
  set values {}
  foreach port $bad_ports bit {0 1 2 3 4} {
    dict set values $port [expr {($code >> $bit) & 1}]
  }
  set size [expr {$code & 7}]
  set bad [expr {$size != 2 || ($code >> 3) != 0}]
  lappend polarity [expr {[b1_simulate $values [list $join_pin]] == $bad ? "same" : "inverse"}]
}
b1_clear_cases
set polarity [lsort -unique $polarity]
if {[llength $polarity] != 1} {
  error "b1: [$join getName] is not the decode of bad transfers"
}
set join_driver [[$join getFirstOutput] getInst]
puts "b1: join [$join getName], driven by [$join_driver getName] ([[$join_driver getMaster] getName]),\
  carries [expr {$polarity eq "same" ? "bad_transfer" : "the inverse of bad_transfer"}]"

# signals, and the loads that move to the new decode
set signals [dict create write [b1_port_net $block ahb_hwrite]]
for {set bit 2} {$bit <= 11} {incr bit} {
  dict set signals haddr$bit [b1_port_net $block ahb_haddr\[$bit\]]
}
set sinks {}
foreach iterm [$join getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
if {$polarity eq "same"} {
  dict set signals bad $join
  lappend patch bad_n INVx2 {A bad} bad_new OAI21x1 {A1 write_upper_n A2 lower_miss B bad_n}
  set result bad_new
} else {
  dict set signals bad_n $join
  lappend patch bad_new OAI21x1 {A1 write_upper_n A2 lower_miss B bad_n} \
    bad_new_n INVx2 {A bad_new}
  set result bad_new_n
}

# spares: free ones by master, and the place of each signal's driver
set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [b1_output $inst] ne "NULL"
      && [[b1_output $inst] getNet] eq "NULL"} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
set places {}
dict for {name net} $signals {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict set places $name [b1_center [$driver getInst]]
  }
}
set join_place [b1_center $join_driver]

# Each gate takes the free spare of its cell nearest to the mean place of
# its inputs' drivers (and, for the last gate, of the join's loads), in the
# order of the list, so that a gate lands beside what it reads.
set used {}
foreach {name cell pins} $patch {
  set points {}
  foreach {pin signal} $pins {
    lappend points [dict get $places $signal]
  }
  if {$name eq $result} {
    foreach iterm $sinks {
      lappend points [b1_center [$iterm getInst]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set best {}
  foreach master [dict keys $free] {
    if {![string match ${cell}_ASAP7_75t_* $master]} {
      continue
    }
    foreach inst [dict get $free $master] {
      set distance [b1_distance [b1_center $inst] [list $x $y]]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $inst $distance $master]
      }
    }
  }
  if {$best eq ""} {
    error "b1: no free spare $cell for $name"
  }
  lassign $best inst distance master
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  dict set places $name [b1_center $inst]
  lappend used $name $inst
}

# Nets with pins on two cells and no wire (such as the spare ties of a
# database whose spares went in after routing) are routed too. The
# incremental global route takes up only a net whose pins differ from those
# it started with, and neither a reconnection nor grt::add_net_to_route
# counts, so one load of each is taken off before the start and put back
# after it.
set unrouted {}
set held {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        lappend held $net $iterm
        break
      }
    }
    lappend unrouted $net
  }
}

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental
foreach {net iterm} $held {
  $iterm connect $net
}

# rewire: spare inputs off their ties onto the logic, outputs on new nets,
# and the join's loads onto the result
set changed {}
foreach {name inst} $used {
  set net [odb::dbNet_create $block b1_$name]
  [b1_output $inst] connect $net
  dict set signals $name $net
}
foreach {name cell pins} $patch {
  set inst [dict get $used $name]
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      dict set changed [[$iterm getNet] getName] [$iterm getNet]
      $iterm disconnect
    }
    set net [dict get $signals $signal]
    $iterm connect $net
    dict set changed [$net getName] $net
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect [dict get $signals $result]
}
dict set changed [$join getName] $join
foreach {name inst} $used {
  dict set changed b1_$name [dict get $signals $name]
}

# Check the rewiring before routing. The database's connections from the
# result back to the address, write and join nets are evaluated with the
# patch cells' functions for every address, write and bad_transfer value
# (STA's own simulation takes 1.6 s a case on this design), and a few
# cases go through STA's simulation too, which reads the cells' Liberty
# functions.
set b1_functions {
  INVx2   {!$A}
  NAND2x1 {!($A && $B)}
  NOR2x1  {!($A || $B)}
  AOI21x1 {!(($A1 && $A2) || $B)}
  OAI21x1 {!(($A1 || $A2) && $B)}
  AOI22x1 {!(($A1 && $A2) || ($B1 && $B2))}
  AO22x1  {($A1 && $A2) || ($B1 && $B2)}
}
proc b1_evaluate {net values} {
  if {[dict exists $values [$net getName]]} {
    return [dict get $values [$net getName]]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "b1: [$net getName] has no driver"
  }
  set inst [$driver getInst]
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} cell
  if {![dict exists $::b1_functions $cell]} {
    error "b1: [$net getName] is driven by [$inst getName] ($cell), which is not a patch cell"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set [[$iterm getMTerm] getName] [b1_evaluate [$iterm getNet] $values]
    }
  }
  return [expr [dict get $::b1_functions $cell]]
}

set expect_inverse [expr {$result eq "bad_new_n"}]
set result_net [dict get $signals $result]
set misses 0
set cases 0
for {set code 0} {$code < 4096} {incr code} {
  set address [expr {$code & 1023}]
  set write [expr {($code >> 10) & 1}]
  set bad [expr {$code >> 11}]
  set values [dict create [[dict get $signals write] getName] $write \
    [$join getName] [expr {$bad ^ ($polarity ne "same")}]]
  for {set bit 2} {$bit <= 11} {incr bit} {
    dict set values [[dict get $signals haddr$bit] getName] [expr {($address >> ($bit - 2)) & 1}]
  }
  set expected [expr {($bad || ($write && $address < 32 && [b1_read_only $address])) ^ $expect_inverse}]
  if {[b1_evaluate $result_net $values] != $expected} {
    if {$misses < 10} {
      puts "b1: bad_transfer $bad, write $write, haddr\[11:2\] [format 0x%03x $address]: expected $expected"
    }
    incr misses
  }
  incr cases
}

# through STA: each read-only address written and read, other addresses
# written, and a byte write
set result_pin [b1_sta_pin [b1_output [dict get $used $result]]]
set sta_cases {}
foreach address {0 2 4 5 6 9 17 19 21} {
  lappend sta_cases [list 1 2 $address] [list 0 2 $address]
}
lappend sta_cases {1 2 1} {1 2 3} {1 2 33} {1 2 529} {1 0 7}
foreach case $sta_cases {
  lassign $case write size address
  set values [dict create ahb_hwrite $write ahb_haddr\[0\] 0 ahb_haddr\[1\] 0]
  foreach bit {0 1 2} {
    dict set values ahb_hsize\[$bit\] [expr {($size >> $bit) & 1}]
  }
  for {set bit 2} {$bit <= 11} {incr bit} {
    dict set values ahb_haddr\[$bit\] [expr {($address >> ($bit - 2)) & 1}]
  }
  set expected [expr {($size != 2 || ($write && [b1_read_only $address])) ^ $expect_inverse}]
  set value [b1_simulate $values [list $result_pin]]
  if {$value ne $expected} {
    puts "b1: STA: write $write, size $size, haddr\[11:2\] [format 0x%03x $address]: $value, expected $expected"
    incr misses
  }
  incr cases
}
b1_clear_cases
if {$misses} {
  error "b1: the rewired decode gives the wrong value in $misses of $cases cases"
}
puts "b1: the rewired decode gives the expected value in all $cases cases"

# spares used, with their distance to the logic they join
set listing [open $::env(RESULTS_DIR)/spares_used.txt w]
foreach {name inst} $used {
  puts $listing [$inst getName]
  set place [b1_center $inst]
  set nearest {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match b1_* [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![string match spare_* [$cell getName]]} {
        set distance [b1_distance $place [b1_center $cell]]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
          set nearest [list [$cell getName] $distance]
        }
      }
    }
  }
  if {$name eq $result} {
    foreach iterm $sinks {
      set distance [b1_distance $place [b1_center [$iterm getInst]]]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list [[$iterm getInst] getName] $distance]
      }
    }
  }
  puts [format "b1: %-16s %-26s %-20s at (%.3f, %.3f), %5.2f um from the join's driver%s" $name \
    [$inst getName] [[$inst getMaster] getName] {*}$place [b1_distance $place $join_place] \
    [expr {$nearest eq "" ? "" : [format ", %.2f um from %s" [lindex $nearest 1] [lindex $nearest 0]]}]]
}
close $listing
set masters {}
foreach {name inst} $used {
  dict incr masters [[$inst getMaster] getName]
}
puts "b1: [expr {[llength $used] / 2}] spares used: $masters"

# destroy the wires of every net whose pins changed
set destroyed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "b1: [dict size $changed] nets changed, $destroyed of them had wires;\
  [llength $unrouted] unrouted nets taken up"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_b1.rpt

# nets of the pins that the router found without an access point, from
# its report lines, which escape brackets as the database may or may not
proc b1_access_nets {block text} {
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
      continue
    }
    foreach name [list $pin_name [string map {\\ {}} $pin_name]] {
      if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
      break
    }
  }
  return [dict values $nets]
}

# The stock detailed route, with every other wire a regular wire of the
# database. The kept clock wires' non-default rules come off around it
# (flow/eco_ndr.tcl). The router can stop on a pin without an access point
# (DRT-1231) on a net that the change did not touch: that net's wire is
# destroyed too and the route runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/b1_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
set kept_ndr [eco_kept_ndr_off $block]
set routing_started [clock seconds]
set rerouted {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    eco_kept_ndr_on $kept_ndr
    error "b1: detailed route stopped: $message"
  }
  set nets [b1_access_nets $block $text]
  if {![llength $nets]} {
    eco_kept_ndr_on $kept_ndr
    error "b1: detailed route stopped on DRT-1231, and its report names no net"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
  puts "b1: DRT-1231 in attempt $attempt, wires destroyed on [lmap net $nets { $net getName }]"
}
eco_kept_ndr_on $kept_ndr
puts "b1: detailed route took [expr {([clock seconds] - $routing_started) / 60}] min"
if {![$block designIsRouted 1]} {
  error "b1: design has unrouted nets"
}
set routed [dict keys $changed]
foreach net $unrouted {
  lappend routed [$net getName]
}
set routed [lsort -unique [concat $routed [dict keys $rerouted]]]
puts "b1: [llength $routed] nets routed again: [dict size $changed] of the change,\
  [llength $unrouted] without wires before, [dict size $rerouted] after DRT-1231"
set listing [open $::env(REPORTS_DIR)/b1_rerouted_nets.txt w]
puts $listing [join $routed \n]
close $listing

# written as the fill stage of the b1 variant, from which the flow's final
# report and GDS merge continue; the fill is B0's
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "b1: took [expr {([clock seconds] - $started) / 60}] min"
