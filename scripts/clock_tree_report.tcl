# usage, from the project root: OWN_DB=ODB OWN_CORNER=slow|fast [OWN_SPEF=SPEF]
#   openroad -exit scripts/clock_tree_report.tcl
#
# Diagnosis of the core_clk tree, not a check: arrivals of gated and free
# registers, each clock gate's spread and distance to its registers, and the
# registers on port paths, traced through combinational cells in the
# registers on port paths around the mean arrival.

set ::env(OWN_CHECK) clock_tree_report
source scripts/timing_setup.tcl
sta::worst_slack_cmd max
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the clock gate above a register, if any, and the cell depth to the root
proc clock_path {inst} {
  set gate ""
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      if {$gate eq ""} {
        set gate $cell
      }
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
    incr depth
  }
  list $gate $depth
}

proc stats {values} {
  set count [llength $values]
  if {!$count} {
    return "none"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  format "%d sinks, min %.1f mean %.1f max %.1f ps" $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set gated {}
set free {}
set all {}
set by_gate {}
set by_depth {}
set arrivals {}
set by_leaf {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lassign [clock_path $inst] gate depth
  dict set arrivals [$inst getName] $arrival
  dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $arrival
  lappend all $arrival
  dict lappend by_depth $depth $arrival
  if {$gate eq ""} {
    lappend free $arrival
  } else {
    lappend gated $arrival
    dict lappend by_gate [$gate getName] [list $arrival {*}[center $inst]]
  }
}

puts "core_clk, $corner corner, $parasitics"
puts "  all registers: [stats $all]"
puts "  free registers: [stats $free]"
puts "  gated registers: [stats $gated]"
set spreads {}
set leaf_means {}
dict for {leaf values} $by_leaf {
  lappend spreads [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  lappend leaf_means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts [format "  %d leaf nets: spread inside a leaf mean %.1f max %.1f ps; leaf means from %.1f to %.1f ps" \
  [dict size $by_leaf] [expr {[tcl::mathop::+ {*}$spreads] / [llength $spreads]}] [tcl::mathfunc::max {*}$spreads] \
  [tcl::mathfunc::min {*}$leaf_means] [tcl::mathfunc::max {*}$leaf_means]]
foreach depth [lsort -integer [dict keys $by_depth]] {
  puts "  clock path of $depth cells: [stats [dict get $by_depth $depth]]"
}

# clock gates by their registers' mean arrival
set rows {}
dict for {name entries} $by_gate {
  set gate [$block findInst $name]
  lassign [center $gate] gate_x gate_y
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set count [llength $entries]
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
  set distance [expr {(abs($gate_x - $mean_x) + abs($gate_y - $mean_y)) / $unit}]
  set diameter [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $unit}]
  set values [lmap entry $entries { lindex $entry 0 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set gate_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  lappend rows [list $name $count $distance $diameter $gate_arrival $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set rows [lsort -real -index 5 $rows]
if {[llength $rows]} {
  set distances [lmap row $rows { lindex $row 2 }]
  puts [format "  %d clock gates, distance to their registers' centre: mean %.1f max %.1f um" [llength $rows] \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $rows]}] [tcl::mathfunc::max {*}$distances]]
  puts "  gate, registers, distance um, diameter um, gate clock arrival, register arrival mean, min, max (ps):"
  foreach row [concat [lrange $rows 0 5] [list ...] [lrange $rows end-5 end]] {
    if {$row eq "..."} {
      puts "    ..."
    } else {
      puts [format "    %-40s %4d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f" {*}$row]
    }
  }
}

# registers on port paths, traced through combinational cells in the
# database; scan, clock and reset ports are left out
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set found {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match scan_* $name] || [lsearch -exact {core_clk hclk core_rst_n hresetn} $name] >= 0} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$input == [$iterm isOutputSignal]} {
        continue
      }
      if {[sequential $inst]} {
        if {!$input || [[$iterm getMTerm] getName] ne "SI"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {$input != [$other isOutputSignal] || [$other getNet] eq "NULL"} {
          continue
        }
        set next [$other getNet]
        if {[$next getSigType] in {POWER GROUND CLOCK} || [dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        lappend pending $next
      }
    }
  }
}
set port_registers {}
foreach name [dict keys $found] {
  if {[dict exists $arrivals $name]} {
    dict set port_registers $name [expr {[dict get $arrivals $name] - $mean}]
  }
}
set offsets [dict values $port_registers]
if {[llength $offsets]} {
  set worst [lindex [lsort -real -decreasing [lmap value $offsets { expr {abs($value)} }]] 0]
  puts [format "  registers on port paths: %d, offset from the mean arrival %.1f to %.1f ps (worst %.1f)" \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $worst]
  set beyond [dict filter $port_registers script {name value} { expr {abs($value) > 30} }]
  puts "  beyond 30 ps: [dict size $beyond]"
  foreach name [lrange [dict keys $beyond] 0 9] {
    puts [format "    %-50s %+.1f" $name [dict get $beyond $name]]
  }
}
