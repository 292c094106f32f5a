# Transition of B0 on its own extracted parasitics, by Vt swaps only, as its
# last edit. A swap keeps the cell's footprint and pins, so it is made on the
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
if {![lindex [dict get $before slew] 1]} {
  puts "b0 Vt swaps: no pin over the transition limit, no swap"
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
