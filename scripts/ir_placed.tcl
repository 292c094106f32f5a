proc fail {message} {
  puts "FAIL ir_placed: $message"
  exit 1
}

foreach name {IR_DB IR_VCD IR_SOURCES IR_LIMIT IR_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(IR_DB)
set vcd $::env(IR_VCD)
set sources $::env(IR_SOURCES)
set limit $::env(IR_LIMIT)
set work $::env(IR_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach input [list $database $vcd $sources] {
  if {![file exists $input]} {
    fail "$input is missing"
  }
}

# typical corner libraries
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                  SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    fail "$library is missing"
  }
  read_liberty $library
}

read_db $database
source constraints/func.sdc

set block [ord::get_db_block]

# feed points, one x,y,size,voltage line each, sized to the strap they land on
set feeds [dict create]
set rail ""
set channel [open $sources]
while {[gets $channel line] >= 0} {
  if {[regexp {^sources\.(\w+)\s*=\s*\[} $line - rail]} {
    dict set feeds $rail {}
  } elseif {[string match {]*} $line]} {
    set rail ""
  } elseif {$rail ne "" && [regexp {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line - layer x y]} {
    dict lappend feeds $rail [list $layer $x $y]
  }
}
close $channel

# typical supply
set supply 0.7
set units [$block getDbUnitsPerMicron]
foreach {rail voltage} [list VDD $supply VSS 0.0] {
  if {![dict exists $feeds $rail] || [llength [dict get $feeds $rail]] == 0} {
    fail "$sources gives no feed point for $rail"
  }
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "the database has no net $rail"
  }
  set vsrc $work/$rail.vsrc
  set channel [open $vsrc w]
  foreach feed [dict get $feeds $rail] {
    lassign $feed layer x y
    set width 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$x * $units >= [$box xMin] && $x * $units <= [$box xMax]
            && $y * $units >= [$box yMin] && $y * $units <= [$box yMax]} {
          set width [expr {min([$box getDX], [$box getDY]) / double($units)}]
        }
      }
    }
    if {$width == 0} {
      fail "feed point ($x, $y) of $rail is not on a $layer strap of $rail"
    }
    puts $channel "$x,$y,$width,$voltage"
  }
  close $channel
}

# placement parasitics
source $platform/setRC.tcl
estimate_parasitics -placement

# the platform gives M8 and M9 no resistance, which stops the grid solver,
# so they take the sheet resistance of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# port activity from the workload
utl::teeStringBegin
read_vcd -scope scp_tb/dut $vcd
set log [utl::teeStringEnd]
if {![regexp {Annotated (\d+) pin activities} $log - port_count]} {
  fail "read_vcd annotated nothing from $vcd"
}

# register activity from the same dump. Synthesis keeps the register names
# only on the flop instances, not on their output nets, so read_vcd cannot
# match them and each flop output is set here from its register bit. The
# parse is a proc so that its variables are compiled locals, which keeps it
# to about 15 s.
proc register_bits {path scope names} {
  set prefix [split $scope /]
  set depth [llength $prefix]
  set scopes {}
  set wanted [dict create]
  set channel [open $path]
  fconfigure $channel -buffersize 1048576
  set timescale ""
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      {$timescale} {
        set timescale [lindex $fields 1]
      }
      {$scope} {
        lappend scopes [lindex $fields 2]
      }
      {$upscope} {
        set scopes [lrange $scopes 0 end-1]
      }
      {$var} {
        if {[lrange $scopes 0 $depth-1] ne $prefix} {
          continue
        }
        lassign $fields - - width code reference range
        set name [join [concat [lrange $scopes $depth end] [list $reference]] .]
        if {[regexp {^\[(-?\d+):(-?\d+)\]$} $range - msb lsb]} {
          for {set index 0} {$index < $width} {incr index} {
            set bit [expr {$msb >= $lsb ? $lsb + $index : $lsb - $index}]
            if {[dict exists $names "$name\[$bit\]"]} {
              dict set wanted $code $index "$name\[$bit\]"
            }
          }
        } elseif {[dict exists $names $name]} {
          dict set wanted $code 0 $name
        }
      }
      {$enddefinitions} {
        break
      }
    }
  }
  if {$timescale ne "1ps"} {
    close $channel
    return -code error "$path has timescale '$timescale', not 1ps"
  }

  for {set index 0} {$index < 1024} {incr index} {
    set bit_of([expr {1 << $index}]) $index
  }
  set start ""
  set time 0
  while {[gets $channel line] >= 0} {
    switch -- [string index $line 0] {
      "#" {
        set time [string range $line 1 end]
        if {$start eq ""} {
          set start $time
        }
        continue
      }
      "b" {
        set space [string first " " $line]
        set code [string range $line $space+1 end]
        if {![dict exists $wanted $code]} {
          continue
        }
        set value [scan [string range $line 1 $space-1] %llb]
      }
      "0" - "1" {
        set code [string range $line 1 end]
        if {![dict exists $wanted $code]} {
          continue
        }
        set value [string index $line 0]
      }
      default {
        continue
      }
    }

    # the first value of a signal is its state at the start, not a toggle
    if {[info exists last($code)]} {
      set changed [expr {$last($code) ^ $value}]
    } else {
      set changed $value
    }
    set first [expr {![info exists last($code)]}]
    set last($code) $value
    while {$changed != 0} {
      set low [expr {$changed & -$changed}]
      set changed [expr {$changed ^ $low}]
      set key $code,$bit_of($low)
      if {$value & $low} {
        set rise($key) $time
        if {!$first} {
          incr toggles($key)
        }
      } else {
        if {![info exists high($key)]} {
          set high($key) 0
        }
        set high($key) [expr {$high($key) + $time - $rise($key)}]
        unset rise($key)
        incr toggles($key)
      }
    }
  }
  close $channel

  set span [expr {$time - $start}]
  if {$span <= 0} {
    return -code error "$path holds no time span"
  }
  set result [dict create]
  dict for {code bits} $wanted {
    dict for {index name} $bits {
      set key $code,$index
      set up [expr {[info exists high($key)] ? $high($key) : 0}]
      if {[info exists rise($key)]} {
        set up [expr {$up + $time - $rise($key)}]
      }
      set count [expr {[info exists toggles($key)] ? $toggles($key) : 0}]
      dict set result $name [list $count [expr {double($up) / $span}]]
    }
  }
  return [list [expr {$span * 1e-12}] $result]
}

# flops named after their register bit
set flops [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name - register]} {
    dict set flops [string map {\\ ""} $register] $cell
  }
}
if {[catch {register_bits $vcd scp_tb/dut $flops} bits]} {
  fail $bits
}
lassign $bits seconds activity
set register_count 0
set register_nets [dict create]
foreach {register counts} $activity {
  lassign $counts toggles duty
  set cell [dict get $flops $register]
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $pin] != 1} {
    continue
  }
  if {[get_property $pin lib_pin_name] eq "QN"} {
    set duty [expr {1.0 - $duty}]
  }
  set density [expr {$toggles / $seconds * [sta::time_ui_sta 1.0]}]
  set_power_activity -pins $pin -density $density -duty $duty
  dict set register_nets [get_full_name [get_nets -of_objects $pin]] 1
  incr register_count
}

# nets that take their activity from the dump
set net_count 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    incr net_count
  }
}
set annotated_nets $register_nets
foreach port [$block getBTerms] {
  if {[$port getNet] ne "NULL"} {
    dict set annotated_nets [[$port getNet] getName] 1
  }
}

# macros at their IR figures instead of their Liberty power
set macro_figures {fakeram_256x64 1.4e-3 fakeram7_128x64 0.7e-3 fakeregfile_64x64 0.7e-3}
set macro_power 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![dict exists $macro_figures [$master getName]]} {
    fail "no IR power figure for macro [$master getName]"
  }
  set power [dict get $macro_figures [$master getName]]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_power [expr {$macro_power + $power}]
  incr macro_count
}

# design_power gives internal, switching, leakage and total power, first for
# the design and then for the sequential, combinational, clock, macro and pad
# groups
report_power
set groups [sta::design_power [sta::cmd_scene]]
set macro_liberty [lindex $groups 19]
set cell_power [expr {[lindex $groups 3] - $macro_liberty}]

# grid analysis, rail by rail
set results {}
foreach {rail voltage} [list VDD $supply VSS 0.0] {
  set vsrc $work/$rail.vsrc
  set_pdnsim_net_voltage -net $rail -voltage $voltage
  utl::teeStringBegin
  set status [catch {analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $work/$rail.voltage} message]
  set log [utl::teeStringEnd]
  if {$status} {
    fail "grid analysis of $rail stopped: $message"
  }
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $log - drop]} {
    fail "no worst-case drop in the grid analysis of $rail"
  }

  # worst instance from the voltage file
  set worst ""
  set channel [open $work/$rail.voltage]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance - - x y node
    set away [expr {abs($node - $voltage)}]
    if {$worst eq "" || $away > [lindex $worst 0]} {
      set worst [list $away $instance $x $y]
    }
  }
  close $channel
  lappend results $rail $drop $worst [llength [dict get $feeds $rail]]
}

puts ""
puts [format "IR activity: %d of %d signal nets from the VCD (%d port pins, %d register outputs), %d propagated" \
        [dict size $annotated_nets] $net_count $port_count [dict size $register_nets] \
        [expr {$net_count - [dict size $annotated_nets]}]]
puts [format "IR activity: %d of %d flops matched to a register bit, window %.1f ns" \
        $register_count [dict size $flops] [expr {$seconds * 1e9}]]
puts [format "IR power: %.2f mW in all, %.2f mW cells, %.2f mW in %d macros (%.2f mW in their Liberty)" \
        [expr {($cell_power + $macro_power) * 1e3}] [expr {$cell_power * 1e3}] \
        [expr {$macro_power * 1e3}] $macro_count [expr {$macro_liberty * 1e3}]]
set verdict PASS
set summary {}
foreach {rail drop worst count} $results {
  set percent [expr {100.0 * $drop / $supply}]
  lassign $worst - instance x y
  puts [format "IR %s: worst drop %.2f mV, %.2f%% of %.1f V, %d feed points, worst cell %s at (%.1f, %.1f) um" \
          $rail [expr {$drop * 1e3}] $percent $supply $count $instance $x $y]
  if {$percent > $limit} {
    set verdict FAIL
  }
  lappend summary [format "%s %.2f%%" $rail $percent]
}
puts "$verdict ir_placed: [join $summary {, }] against $limit% per rail of $supply V"
if {$verdict eq "FAIL"} {
  exit 1
}
