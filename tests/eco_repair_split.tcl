# Trial of eco_repair_net's load split (flow/eco_procs.tcl) on a placed and
# globally routed database, with placement parasitics: the nets with the most
# loads, spread over more than 8 um and driven by a combinational cell, are
# made to miss a tight transition limit and repaired one by one. Passes when
# no net that a repair makes drives more than 12 loads.
# usage: make eco-split-trial SCP_TRIAL_DB=X.odb SCP_TRIAL_SDC=X.sdc [SCP_TRIAL_PROCS=...]
set_thread_count 2
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(SCP_TRIAL_DB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(SCP_TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
# SCP_TRIAL_PROCS names another copy of the procedures, for the run on a bad
# input (the copy before the split, which must fail here)
source [expr {[info exists ::env(SCP_TRIAL_PROCS)] && $::env(SCP_TRIAL_PROCS) ne "" ? $::env(SCP_TRIAL_PROCS) : "$::env(SCP_FLOW)/eco_procs.tcl"}]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set loads 0
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$driver eq "" || $loads < 25 || [[$driver getMaster] isSequential] || [$driver isDoNotTouch]} { continue }
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1 || [eco_clock_net $sta_net]} { continue }
  set span [expr {(max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($unit)}]
  if {$span < 8.0} { continue }
  lappend candidates [list [$net getName] $loads $span]
}
set candidates [lrange [lsort -integer -decreasing -index 1 $candidates] 0 4]
puts "trial: [llength $candidates] nets: $candidates"
if {![llength $candidates]} {
  puts "FAIL eco_repair_split: no net with 25 loads or more to try"
  exit 1
}

set failures 0
set index 0
set worst_made 0.0
foreach candidate $candidates {
  lassign $candidate name loads span
  set net [get_nets $name]
  # a limit under the net's own transition, so that the net must be repaired
  set slew [eco_net_slew $net]
  set_max_transition [expr {0.6 * $slew}] [current_design]
  set old {}
  foreach inst [$block getInsts] { dict set old [$inst getName] 1 }
  if {[llength [info args eco_repair_net]] > 1} {
    eco_repair_net $net t$index
  } else {
    eco_repair_net $net
  }
  incr index
  set made 0
  foreach inst [$block getInsts] {
    if {[dict exists $old [$inst getName]]} { continue }
    incr made
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set count 0
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} { incr count }
        }
        set made_slew [eco_net_slew [get_nets [[$iterm getNet] getName]]]
        set worst_made [expr {max($worst_made, $made_slew)}]
        puts [format "trial: %s (%d loads, %.1f um, %.1f ps at a limit of %.1f ps): new %s %s drives %d loads, %.1f ps" \
          $name $loads $span $slew [expr {0.6 * $slew}] [[$inst getMaster] getName] [$inst getName] $count $made_slew]
        if {$count > 12} { incr failures }
      }
    }
  }
  puts "trial: $name: $made cells made"
}
if {$failures} {
  puts "FAIL eco_repair_split: $failures nets made by a repair drive more than 12 loads"
  exit 1
}
puts [format "PASS eco_repair_split: no net made by a repair drives more than 12 loads (worst transition on them %.1f ps, placement estimate)" $worst_made]
