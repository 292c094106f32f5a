# Transition and setup of B0 on its own extracted parasitics, by Vt swaps
# only, as its last edit. A swap keeps the cell's footprint and pins, so it is made on the
# database itself, with no incremental global route and no router: every wire
# stays as it is. (The resizer's swap needs an incremental global route, which
# removed the detailed wires of every net on a swapped cell, b0-03.) The
# parasitics are read from the B0 script's extraction, because
# extract_parasitics drops the router's patch rectangles from the wires of the
# database that this script writes.
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/b0.spef
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SCP_FLOW)/eco_procs.tcl
set block [ord::get_db_block]

set before [eco_figures "b0 routed"]
if {![lindex [dict get $before slew] 1] && [lindex [dict get $before setup_slow] 0] >= 0} {
  puts "b0 Vt swaps: no pin over the transition limit and setup met, no swap"
  exit
}
set snapshot [eco_snapshot $block]

# the driver of each data net over the limit, to a faster flavour of the
# same cell, until the net meets the limit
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
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
    continue
  }
  foreach candidate [eco_faster_vt [[$inst getMaster] getName]] {
    $inst swapMaster [[ord::get_db] findMaster $candidate]
    incr swapped
    if {[eco_net_slew $net] <= [eco_slew_limit]} {
      break
    }
  }
}
puts "b0 Vt swaps: [dict size $nets] data nets over the limit, $swapped swaps"

# Setup at the slow corner. The rounds' setup repair works on nets that have
# no parasitics until they are routed and extracted, and a round can come
# out of the router short of it (route-12's B0: +9.1 ps on the estimate,
# -25.2 ps extracted, on the multiplier's carry-save registers). Each cell
# that drives a net on a failing path goes to a faster flavour of itself
# (R to L to SL), and the swap is kept only if the path's slack rises, hold
# stays met at both corners and no net on the cell's pins goes over the
# transition limit; otherwise the cell gets its master back.
proc b0_worst_slack {corner kind} {
  set worst 1.0
  foreach end [find_timing_paths -scenes $corner -path_delay $kind -group_path_count 1] {
    set worst [expr {min($worst, [$end slack])}]
  }
  return $worst
}

proc b0_cell_slew_ok {sta_inst} {
  foreach pin [get_pins -of_objects $sta_inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [eco_clock_net $net]} {
      continue
    }
    if {[eco_net_slew $net] > [eco_slew_limit]} {
      return 0
    }
  }
  return 1
}

proc b0_vt_setup {} {
  set db [ord::get_db]
  set kept 0
  set tried 0
  set hold_floor [expr {min(0.0, [b0_worst_slack slow min], [b0_worst_slack fast min])}]
  for {set pass 1} {$pass <= 10} {incr pass} {
    set ends [find_timing_paths -scenes slow -path_delay max -group_path_count 100 \
      -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} {
      break
    }
    set kept_before $kept
    # the paths' pins are read before any swap, since a swap rebuilds the
    # timing graph's edges under the path objects
    set work {}
    foreach end $ends {
      set drivers {}
      foreach pin [[$end path] pins] {
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
          lappend drivers $pin
        }
      }
      lappend work [$end pin] $drivers
    }
    foreach {endpoint drivers} $work {
      foreach pin $drivers {
        set sta_inst [$pin instance]
        set inst [sta::sta_to_db_inst $sta_inst]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
          continue
        }
        set candidates [eco_faster_vt [[$inst getMaster] getName]]
        if {![llength $candidates]} {
          continue
        }
        set slack [b0_worst_slack_at $endpoint]
        if {$slack >= 0} {
          break
        }
        set master [$inst getMaster]
        $inst swapMaster [$db findMaster [lindex $candidates 0]]
        incr tried
        if {[b0_worst_slack_at $endpoint] > $slack
            && [b0_worst_slack slow min] >= $hold_floor
            && [b0_worst_slack fast min] >= $hold_floor
            && [b0_cell_slew_ok $sta_inst]} {
          incr kept
        } else {
          $inst swapMaster $master
        }
      }
    }
    if {$kept == $kept_before} {
      break
    }
  }
  puts "b0 Vt swaps for setup: $kept kept of $tried tried"
  return $kept
}

proc b0_worst_slack_at {endpoint} {
  set paths [find_timing_paths -scenes slow -path_delay max -to $endpoint \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1.0
  }
  return [[lindex $paths 0] slack]
}

if {[lindex [dict get $before setup_slow] 0] < 0} {
  incr swapped [b0_vt_setup]
}

set changes [eco_changes $block $snapshot]
foreach key {added removed resized moved} {
  if {[llength [dict get $changes $key]]} {
    error "b0 Vt swaps: [llength [dict get $changes $key]] cells $key"
  }
}
if {![design_is_routed]} {
  error "design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

set after [eco_figures "b0 swapped"]
eco_summary $before $after $changes
