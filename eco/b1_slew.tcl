# B1's transition repair, in metal alone
#
# B1's reroute can change the parasitics of nets that the change does not
# touch: the router moves neighbours, and a neighbour's new wire adds
# coupling. B0 leaves many data pins just under the 110 ps limit, so such a
# net can end over it. Each round reads the extraction that the flow's final
# report made of the stage's database (the same extraction as sign-off's),
# lists the pins over the transition limit, and gives each failing data net
# a free spare buffer: the buffer's input joins the net, and the loads that
# lie no farther from the buffer than from the driver move to the buffer's
# output. The spares lie in B0's base layers, so only metal changes. The
# changed nets are routed again in the incremental flow, as in the change
# itself (eco/b1.tcl), and the result is written as the fill stage again,
# for the final report to extract. A round that finds no miss writes
# nothing. A miss left after the last repair round, or on a clock net, or
# with no free spare buffer within reach, stops the stage.
set round $::env(SCP_B1_ROUND)
set last_repair $::env(SCP_B1_REPAIR_ROUNDS)
set reach 40.0

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(SCP_FLOW)/eco_procs.tcl
source $::env(SCP_FLOW)/eco_ndr.tcl
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set started [clock seconds]
set status $::env(RESULTS_DIR)/b1_slew.txt

set figures [eco_figures "b1 transition round $round"]
lassign [dict get $figures slew] worst count data_nets clock_pins
if {$count == 0} {
  puts [format "b1: transition round %d: no pin over %.0f ps (worst %.1f ps), no edit" \
    $round [eco_slew_limit] [lindex [lsort -real -decreasing [lmap pin [get_pins -hierarchical *] { eco_slew $pin }]] 0]]
  set handle [open $status w]
  puts $handle "met in round $round"
  close $handle
  exit
}
if {$clock_pins} {
  error "b1: transition round $round: $clock_pins pins of clock nets over the limit, which no spare mends"
}
if {$round > $last_repair} {
  error "b1: transition round $round: $count pins on $data_nets data nets still over the limit after $last_repair repair rounds"
}

proc b1_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

proc b1_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc b1_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# failing data nets, worst first
set nets {}
foreach miss [eco_slew_misses] {
  set net [eco_pin_net [lindex $miss 0]]
  if {$net ne "" && ![dict exists $nets [get_full_name $net]]} {
    dict set nets [get_full_name $net] [$block findNet [get_full_name $net]]
  }
}

# free spare buffers: output open, the stronger cell first
set free {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && [regexp {^BUFx(4f|2)_} $master]
      && [[b1_output $inst] getNet] eq "NULL"} {
    lappend free $inst
  }
}

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

set changed {}
set used {}
set index 0
dict for {name net} $nets {
  if {$net eq "NULL"} {
    error "b1: no net $name in the database"
  }
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "b1: $name is over the limit and has no load to move"
  }
  set points [lmap iterm $loads { b1_center [$iterm getInst] }]
  if {$driver ne "NULL"} {
    set driver_place [b1_center [$driver getInst]]
    lappend points $driver_place
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set best {}
  foreach kind {BUFx4f BUFx2} {
    foreach inst $free {
      if {![string match ${kind}_* [[$inst getMaster] getName]]} {
        continue
      }
      set distance [b1_distance [b1_center $inst] [list $x $y]]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $inst $distance]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "b1: no free spare buffer within $reach um of $name's centre ([format %.1f $x], [format %.1f $y])"
  }
  lassign $best spare distance
  set free [lsearch -all -inline -not -exact $free $spare]
  set spare_place [b1_center $spare]
  set moved {}
  foreach iterm $loads {
    set place [b1_center [$iterm getInst]]
    if {$driver eq "NULL" || [b1_distance $place $spare_place] <= [b1_distance $place $driver_place]} {
      lappend moved $iterm
    }
  }
  if {![llength $moved]} {
    set moved $loads
  }
  set input [$spare findITerm A]
  set tie [$input getNet]
  if {$tie ne "NULL"} {
    $input disconnect
    dict set changed [$tie getName] $tie
  }
  $input connect $net
  set new_net [odb::dbNet_create $block b1_slew_${round}_$index]
  [b1_output $spare] connect $new_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  dict set changed $name $net
  dict set changed [$new_net getName] $new_net
  lappend used [$spare getName]
  puts [format "b1: %s (%.1f ps): spare %s (%s) at (%.2f, %.2f), %.1f um from the net's centre, takes %d of %d loads on %s" \
    $name [eco_net_slew [get_nets $name]] [$spare getName] [[$spare getMaster] getName] {*}$spare_place \
    $distance [llength $moved] [llength $loads] [$new_net getName]]
  incr index
}

set listing [open $::env(RESULTS_DIR)/spares_used.txt a]
foreach name $used {
  puts $listing $name
}
close $listing

set destroyed 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "b1: transition round $round: [llength $used] spare buffers used, [dict size $changed] nets changed,\
  $destroyed of them had wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_b1_slew$round.rpt

# the detailed route as in the change itself; a pin without an access point
# (DRT-1231) has its net's wire destroyed and the route runs again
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

set route_args [list -output_drc $::env(REPORTS_DIR)/b1_slew${round}_drc.rpt -verbose 1]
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
    error "b1: detailed route of transition round $round stopped: $message"
  }
  set access [b1_access_nets $block $text]
  if {![llength $access]} {
    eco_kept_ndr_on $kept_ndr
    error "b1: detailed route of transition round $round stopped on DRT-1231, and its report names no net"
  }
  foreach net $access {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
  puts "b1: DRT-1231 in attempt $attempt, wires destroyed on [lmap net $access { $net getName }]"
}
eco_kept_ndr_on $kept_ndr
puts "b1: detailed route of transition round $round took [expr {([clock seconds] - $routing_started) / 60}] min"
if {![$block designIsRouted 1]} {
  error "b1: design has unrouted nets after transition round $round"
}
set listing [open $::env(REPORTS_DIR)/b1_rerouted_nets.txt a]
puts $listing [join [lsort -unique [concat [dict keys $changed] [dict keys $rerouted]]] \n]
close $listing

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set handle [open $status w]
puts $handle "repaired in round $round: [llength $used] spare buffers"
close $handle
puts "b1: transition round $round took [expr {([clock seconds] - $started) / 60}] min"
