# the design without the flow's written constraints, so that only the
# project's own files constrain it
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}
set spare_findings {}

# constraint files, where a name that matches nothing is an error
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend flags $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {![llength $patterns]} {
      return [::unchecked_COMMAND {*}$args]
    }
    set found {}
    foreach pattern $patterns {
      set matched [::unchecked_COMMAND -quiet {*}$flags $pattern]
      if {![llength $matched]} {
        error "COMMAND $pattern matches nothing"
      }
      lappend found {*}$matched
    }
    return $found
  }]
}
foreach constraints {flow func shift} {
  set file constraints/$constraints.sdc
  if {[catch {source $file} message]} {
    lappend failures "$file: $message"
  }

  # unconstrained endpoints and ports, under the flow's own constraints
  # The spare flops' clock and data pins are tied low, so their findings are
  # counted apart.
  if {$constraints eq "flow"} {
    set titles {input_delay output_delay clock endpoints loops generated_clocks}
    set flags {{1 0 0 0 0 0 0} {0 1 0 0 0 0 0} {0 0 0 1 0 0 0} {0 0 0 0 1 0 0} {0 0 0 0 0 1 0} {0 0 0 0 0 0 1}}
    foreach title $titles flag $flags {
      foreach finding [sta::check_timing_cmd {*}$flag] {
        foreach item [lrange $finding 1 end] {
          if {[string match spare_* $item]} {
            dict incr spare_findings $title
          } else {
            lappend failures "unconstrained $title: $item"
          }
        }
      }
    }
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::unchecked_$command ::$command
}

# macros: placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set box_other [$other getBBox]
    if {[$box xMin] < [$box_other xMax] && [$box_other xMin] < [$box xMax] && [$box yMin] < [$box_other yMax] && [$box_other yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
# cells are not legalized yet, so only the grid itself is checked
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

# spare cells
set spare_count 0
set spare_area 0
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  }
}
puts [format "checks: spare cells: %d, area %.1f um2, counted apart, unconstrained pins of them: %s" \
  $spare_count $spare_area [expr {[dict size $spare_findings] ? $spare_findings : "none"}]]

if {[llength $failures]} {
  puts "checks: [llength $failures] failures"
  foreach failure [lrange $failures 0 49] {
    puts "checks: $failure"
  }
  exit 1
}
puts "checks: placed design, constraints, macros and supplies are clean"
