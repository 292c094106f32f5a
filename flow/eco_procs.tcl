proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# worst and total slack in ps, and the failing endpoints
proc eco_slack {corner kind} {
  set failing [find_timing_paths -scenes $corner -path_delay $kind -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $failing {
    set total [expr {$total + [$end slack]}]
  }
  set worst {}
  foreach end [find_timing_paths -scenes $corner -path_delay $kind -group_path_count 1] {
    lappend worst [$end slack]
  }
  set worst [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : 0.0}]
  return [list [expr {$worst * 1e12}] [expr {$total * 1e12}] [llength $failing]]
}

proc eco_slew_limit {} {
  return [sta::max_slew_check_limit]
}

# pins and output ports over the transition limit, with their slew in ps
proc eco_slew_misses {} {
  set limit [eco_slew_limit]
  set misses {}
  foreach pin [concat [get_pins -hierarchical *] [get_ports -quiet *]] {
    if {[eco_slew $pin] > $limit} {
      lappend misses [list $pin [eco_slew $pin]]
    }
  }
  return [lsort -real -decreasing -index 1 $misses]
}

# a port's net has the port's name
proc eco_pin_net {pin} {
  if {[catch {get_nets -quiet -of_objects $pin} net]} {
    set net [get_nets -quiet [get_full_name $pin]]
  }
  return $net
}

proc eco_clock_net {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc eco_figures {stage} {
  set figures {}
  foreach {name corner kind} {setup_slow slow max hold_slow slow min hold_fast fast min} {
    lassign [eco_slack $corner $kind] worst total count
    dict set figures $name [list $worst $total $count]
    puts [format "eco %s: %-10s WNS %7.1f ps, TNS %8.1f ps, %d failing endpoints" \
      $stage $name $worst $total $count]
  }
  set misses [eco_slew_misses]
  set worst [expr {[llength $misses] ? [lindex $misses 0 1] : 0.0}]
  set data_nets {}
  set clock_pins 0
  foreach miss $misses {
    set pin [lindex $miss 0]
    set net [eco_pin_net $pin]
    if {$net ne "" && [eco_clock_net $net]} {
      incr clock_pins
    } elseif {$net ne ""} {
      dict set data_nets [get_full_name $net] 1
    }
  }
  dict set figures slew [list $worst [llength $misses] [dict size $data_nets] $clock_pins]
  puts [format "eco %s: %d pins over %.0f ps of transition (%d data nets, %d pins on clock nets), worst %.1f ps" \
    $stage [llength $misses] [eco_slew_limit] [dict size $data_nets] $clock_pins $worst]
  foreach miss [lrange $misses 0 9] {
    puts [format "eco %s:   %s %.1f ps" $stage [get_full_name [lindex $miss 0]] [lindex $miss 1]]
  }
  return $figures
}

proc eco_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# a Vt swap keeps the cell's size and pins, so its wires can stay
proc eco_vt_swap {old new} {
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_base
  return [expr {$old_base eq $new_base}]
}

proc eco_changes {block snapshot} {
  set changes [dict create added {} removed {} resized {} swapped {} moved {}]
  set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $snapshot $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $snapshot $name] master x y
    set new_master [[$inst getMaster] getName]
    if {$new_master ne $master} {
      dict lappend changes [expr {[eco_vt_swap $master $new_master] ? "swapped" : "resized"}] $name
    }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $snapshot] {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# only added and resized cells may move, and the cells named in extra
proc eco_legalize {block changes {extra {}}} {
  set free {}
  foreach name $extra {
    dict set free $name 1
  }
  foreach key {added resized swapped} {
    foreach name [dict get $changes $key] {
      dict set free $name 1
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# wires of every net on a cell that is new, has other pins or has moved
proc eco_destroy_wires {block changes} {
  set names {}
  foreach key {added resized moved} {
    foreach name [dict get $changes $key] {
      dict set names $name 1
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  set clock_nets 0
  dict for {name net} $nets {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed of [dict size $nets] nets destroyed, $clock_nets of them clock nets"
}

# max transition by resizing each failing net's driver
# A driver keeps its Vt and moves up within its own function, until its net is
# under the headroom (95% of the limit by default), because the rerouted net
# can come out longer. Nets that no size fixes (sequential or port drivers,
# the largest size reached) have their loads split among buffers instead.
proc eco_resize_slew {{rounds 3} {headroom 0.95}} {
  set buffered 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set misses [eco_slew_misses]
    if {![llength $misses]} {
      break
    }
    set limit [eco_slew_limit]
    set target [expr {$headroom * $limit}]
    set nets {}
    foreach miss $misses {
      set net [eco_pin_net [lindex $miss 0]]
      if {$net ne ""} {
        dict set nets [get_full_name $net] $net
      }
    }
    set resized 0
    set unresolved {}
    dict for {name net} $nets {
      if {[eco_net_slew $net] <= $limit} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || [eco_clock_net $net]} {
        lappend unresolved $net
        continue
      }
      set inst [get_cells -of_objects $driver]
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] isSequential] || [$db_inst isDoNotTouch]} {
        lappend unresolved $net
        continue
      }
      set master [get_property $inst ref_name]
      set old_master $master
      foreach candidate [eco_larger_cells $master] {
        replace_cell $inst $candidate
        set master $candidate
        if {[eco_net_slew $net] <= $target} {
          break
        }
      }
      if {$master ne $old_master} {
        incr resized
      }
      if {[eco_net_slew $net] > $limit} {
        lappend unresolved $net
      }
    }
    puts "eco: transition round $round, [llength $misses] pins on [dict size $nets] nets,\
      $resized drivers resized, [llength $unresolved] nets left"
    if {$round == $rounds || !$resized} {
      foreach net $unresolved {
        if {[eco_clock_net $net]} {
          puts "eco: [get_full_name $net] is a clock net and stays as it is"
          continue
        }
        if {![eco_repair_net $net $buffered]} {
          eco_split_loads $net $buffered
        }
        incr buffered
      }
      break
    }
  }
  puts "eco: [llength [eco_slew_misses]] transition misses left, $buffered buffers added"
}

proc eco_net_slew {net} {
  set worst 0.0
  foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set worst [expr {max($worst, [eco_slew $pin])}]
  }
  return $worst
}

# A port's transition is read at the pin of its terminal, found by the
# port's own name, as sign-off reads it: the port object itself gave another
# figure (ahb_hrdata[16] at 189.6 ps in route-11's post-route round, where
# the terminal's pin reads under 150 ps at sign-off), and some sessions
# refuse slew_max on a port (STA-0100). A pin that gives no transition
# counts as 0.
proc eco_slew {pin} {
  if {[string match *_p_Port $pin]} {
    set port [get_ports -quiet [get_full_name $pin]]
    if {[llength $port] != 1 || [catch {get_property [sta::get_port_pin $port] slew_max} slew]} {
      return 0.0
    }
    return $slew
  }
  if {[catch {get_property $pin slew_max} slew]} {
    return 0.0
  }
  return $slew
}

# faster threshold flavours of a cell, RVT to LVT to SLVT, which keep its
# footprint and pins, so a swap on a routed database needs no new wires
proc eco_faster_vt {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return {}
  }
  set order {R L SL}
  set found {}
  foreach faster [lrange $order [expr {[lsearch $order $vt] + 1}] end] {
    if {[llength [get_lib_cells -quiet */$base$faster]] && ![eco_dont_use $base$faster]} {
      lappend found $base$faster
    }
  }
  return $found
}

# drivers of data nets over the transition limit swapped to a faster flavour
proc eco_vt_slew {} {
  set limit [eco_slew_limit]
  set swapped 0
  set nets {}
  foreach miss [eco_slew_misses] {
    set net [eco_pin_net [lindex $miss 0]]
    if {$net ne "" && ![eco_clock_net $net]} {
      dict set nets [get_full_name $net] $net
    }
  }
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      continue
    }
    foreach candidate [eco_faster_vt [get_property $inst ref_name]] {
      replace_cell $inst $candidate
      incr swapped
      if {[eco_net_slew $net] <= $limit} {
        break
      }
    }
  }
  puts "eco: [dict size $nets] data nets over the limit, $swapped Vt swaps"
}

# equivalent cells of the same library with more area, smallest first
proc eco_larger_cells {master} {
  set cell [lindex [get_lib_cells */$master] 0]
  set library [get_name [get_property $cell library]]
  set area [get_property $cell area]
  set found {}
  foreach candidate [get_lib_cells $library/*] {
    if {[get_property $candidate area] > $area && ![eco_dont_use [get_name $candidate]]
        && [sta::equiv_cells $cell $candidate]} {
      lappend found [list [get_name $candidate] [get_property $candidate area]]
    }
  }
  return [lmap entry [lsort -real -index 1 $found] { lindex $entry 0 }]
}

proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc eco_summary {before after changes} {
  puts "eco: figure             before      after"
  foreach name {setup_slow hold_slow hold_fast} {
    lassign [dict get $before $name] worst_before total_before count_before
    lassign [dict get $after $name] worst_after total_after count_after
    puts [format "eco: %-10s WNS  %8.1f   %8.1f ps" $name $worst_before $worst_after]
    puts [format "eco: %-10s TNS  %8.1f   %8.1f ps" $name $total_before $total_after]
    puts [format "eco: %-10s ends %8d   %8d" $name $count_before $count_after]
  }
  lassign [dict get $before slew] worst_before pins_before nets_before
  lassign [dict get $after slew] worst_after pins_after nets_after
  puts [format "eco: slew pins      %8d   %8d" $pins_before $pins_after]
  puts [format "eco: slew data nets %8d   %8d" $nets_before $nets_after]
  puts [format "eco: worst slew     %8.1f   %8.1f ps" $worst_before $worst_after]
  foreach key {added removed resized swapped moved} {
    puts [format "eco: cells %-8s %d" $key [llength [dict get $changes $key]]]
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match CORE_* [$master getType]] || [string match ENDCAP* [$master getType]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "eco: SLVT cells %d of %d (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# the clock tree (every cell that drives a clock net, and the clock nets), or
# the flops, set don't-touch for the repairs
proc eco_freeze {block kind} {
  set frozen {}
  foreach inst [$block getInsts] {
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    set keep [expr {$kind eq "clock" ? $drives_clock : [[$inst getMaster] isSequential] && !$drives_clock}]
    if {$keep && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend frozen $inst
    }
  }
  if {$kind eq "clock"} {
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend frozen $net
      }
    }
  }
  return $frozen
}

proc eco_thaw {frozen} {
  foreach object $frozen {
    $object setDoNotTouch 0
  }
}

# The router takes up every net that has wires, which costs as much as the
# first full routing pass. The wires of the nets that the ECO left alone are
# therefore detached and stand in as special wires while the router runs, so
# that only the changed nets are routed around them. Their guides are put
# aside too, since the router rejects a guide on a special net (DRT-0218).
# The access points of the last routing are removed first, because the router
# then finds new ones only for the pins it routes, and with the old ones left
# in place it crashed while writing its own (dbITerm::setAccessPoint).
proc eco_hold_wires {block} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  set held {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          lassign [$box getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire $guides]
  }
  puts "eco: wires of [llength $held] nets held"
  return $held
}

proc eco_release_wires {held} {
  foreach entry $held {
    lassign $entry net wire swire guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach entry $guides {
      lassign $entry layer via_layer box congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
}

# signal and clock nets named in a router report, whose wires are destroyed
# A report names a net with its brackets escaped, as the database may or may
# not.
proc eco_destroy_violation_wires {block report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets in the router's violations destroyed"
}

# A don't-touch load, such as a clock gate frozen with B0's tree, stops
# insert_buffer (RSZ-3006) although only the net ahead of its pin changes, so
# the loads are freed for the insertion and frozen again after it.
proc eco_free_loads {pins} {
  set freed {}
  foreach name $pins {
    set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend freed $inst
    }
  }
  return $freed
}

proc eco_thaw_undo {freed} {
  foreach inst $freed {
    $inst setDoNotTouch 1
  }
}

# A net that no driver size brings under the limit is buffered along its
# Steiner tree by the resizer's own repair of one net, with a 15% margin on
# the limit. Its loads are freed for that, as for a split (below). B0's second
# run had split such nets among buffers halfway between the driver and the
# loads, which left the scan-enable tree's far buffers at 151 ps (b0-04).
# A net that the repair makes is judged on pin loads alone, since it has no
# parasitics until the round's reroute and extraction: in route-12's B0 the
# repair put one BUFx16f ahead of all 30 loads of net17566, which the round
# took as met and which read 134.1 ps extracted (net23294). So each net that
# the repair makes with more loads than a split gives one buffer (12) has its
# loads split among buffers near them (eco_split_loads).
# Returns the number of cells that the repair added.
proc eco_repair_net {net {index 0}} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  set old_insts [dict create]
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] 1
  }
  set loads [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] { get_full_name $pin }]
  set frozen [eco_free_loads $loads]
  set name [get_full_name $net]
  if {[catch {rsz::repair_net_cmd $net [rsz::check_max_wire_length 0 false] 15 0} message]} {
    puts "eco: $name not repaired: $message"
  }
  eco_thaw_undo $frozen
  set split 0
  foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set new_net [get_nets -quiet [[$iterm getNet] getName]]
        if {[llength $new_net] == 1 && \
            [llength [get_pins -quiet -of_objects $new_net -filter "direction == input"]] > 12} {
          puts "eco: [get_full_name $new_net], made by the repair of $name, has\
            [llength [get_pins -quiet -of_objects $new_net -filter "direction == input"]] loads"
          eco_split_loads $new_net ${index}_r$split
          incr split
        }
      }
    }
  }
  set added [expr {[llength [$block getInsts]] - $before}]
  puts "eco: $name repaired with $added buffers, [format %.1f [eco_net_slew [get_nets $name]]] ps at the driver's net"
  return $added
}

# loads of a failing net split among buffers
# One buffer at the driver leaves the wire and the load behind it (B0's second
# run had a load at 224 ps behind such a buffer), so a net gets a buffer for
# each group of up to 12 loads, taken in order along the longer side of the
# loads' bounding box, halfway between the driver and the group's centre.
proc eco_split_loads {net index} {
  if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "eco: [get_full_name $net] has no input pin to split, left as it is"
    return
  }
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    lappend loads [list [get_full_name $pin] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set driver_x ""
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set box [[sta::sta_to_db_inst [$driver instance]] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  }
  set groups [expr {([llength $loads] + 11) / 12}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set name [get_full_name $net]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0.0
    set y 0.0
    foreach load $members {
      set x [expr {$x + [lindex $load 1] / [llength $members]}]
      set y [expr {$y + [lindex $load 2] / [llength $members]}]
    }
    if {$driver_x ne ""} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set pins [lmap load $members { lindex $load 0 }]
    set frozen [eco_free_loads $pins]
    if {[catch {insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
                  -location [list $x $y] -buffer_name eco_split_buffer_${index}_$group \
                  -net_name eco_split_net_${index}_$group} message]} {
      puts "eco: $name group $group not buffered: $message"
    }
    eco_thaw_undo $frozen
  }
  puts "eco: $name split over $groups buffers, [format %.1f [eco_net_slew $net]] ps at the driver's net"
}

# drivers of data nets whose transition is over a share of the limit, set
# don't-touch, so that a later repair does not resize them: a resized
# driver's net is routed again and can come out longer (B0's third round in
# run signoff-01 took an SRAM data input from 110.2 to 133.1 ps that way)
proc eco_freeze_slew_drivers {share} {
  set limit [expr {$share * [eco_slew_limit]}]
  set frozen {}
  foreach miss [eco_slew_misses_over $limit] {
    set net [eco_pin_net [lindex $miss 0]]
    if {$net eq "" || [eco_clock_net $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend frozen $inst
      }
    }
  }
  puts "eco: [llength $frozen] drivers of nets over [format %.1f $limit] ps kept from the repair"
  return $frozen
}

# pins over a given transition, with their slew in ps
proc eco_slew_misses_over {limit} {
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    if {[eco_slew $pin] > $limit} {
      lappend misses [list $pin [eco_slew $pin]]
    }
  }
  return $misses
}

# Output-port buffers placed far from their pins: the buffer drives the long
# wire to the pin, whose far end no buffer size brings under the limit
# (ahb_hrdata[10] at 116.4 ps in run signoff-01's B0, its BUFx2 48 um from
# the pin). Each such buffer of a port over the given share of the limit is
# moved beside its pin, so that the long wire lies ahead of it, where the
# transition repair can buffer it. Returns the names of the moved buffers,
# which the legalizer must then free.
proc eco_port_buffers_to_pins {block max_distance share} {
  set limit [expr {$share * [eco_slew_limit]}]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL" || [llength [$net getITerms]] != 1 || [$inst isDoNotTouch]} {
      continue
    }
    set slew [get_property [sta::get_port_pin [get_ports [$bterm getName]]] slew_max]
    if {$slew <= $limit} {
      continue
    }
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
    if {(abs($x - $px) + abs($y - $py)) / double($unit) <= $max_distance} {
      continue
    }
    set box [$inst getBBox]
    set tx [expr {min(max($px - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
    set ty [expr {min(max($py - [$box getDY] / 2, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $tx $ty
    lappend moved [$inst getName]
    puts [format "eco: %s (%s) moved %.1f um to its pin %s, at %.1f ps" [$inst getName] \
      [[$inst getMaster] getName] [expr {(abs($x - $tx) + abs($y - $ty)) / double($unit)}] \
      [$bterm getName] $slew]
  }
  return $moved
}

# The net ahead of a moved port buffer is now as long as the wire that the
# buffer drove before, while its parasitics are still those of the old short
# wire, so no transition repair sees it: it is buffered by the resizer's
# repair of that one net with a maximum wire length, which reads the net's
# Steiner tree and not its parasitics.
proc eco_repair_port_inputs {names {max_length_um 20.0}} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [[[$block findInst $name] findITerm A] getNet]
    set before [llength [$block getInsts]]
    set sta_net [get_nets [$net getName]]
    if {[catch {rsz::repair_net_cmd $sta_net [expr {$max_length_um * 1e-6}] 15 0} message]} {
      puts "eco: [$net getName] not repaired: $message"
    }
    puts "eco: [$net getName] ahead of $name repaired with [expr {[llength [$block getInsts]] - $before}] buffers"
  }
}
