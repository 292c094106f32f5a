# Setup and transition of B0 on its own extracted parasitics, by Vt swaps only.
# A swap keeps the cell's footprint and pins. The
# parasitics are read from the B0 script's extraction rather than extracted
# here, because extract_parasitics drops the router's patch rectangles from
# the wires of the database that this script writes.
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
set clock_tree [eco_freeze $block clock]
set flops [eco_freeze $block flops]
set snapshot [eco_snapshot $block]

# The resizer's swaps call into the global router, which crashed in
# addDirtyNet (signal 11) when no incremental route had been started.
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
eco_vt_slew
global_route -end_incremental

# The incremental global route removes the detailed wires of every net on a
# swapped cell (b0-03 lost 29 that way), so those nets are routed again with
# every other wire held.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "b0 Vt swaps: $unrouted nets without wires"
if {$unrouted} {
  set held [eco_hold_wires $block]
  detailed_route -output_drc $::env(REPORTS_DIR)/b0_vt_drc.rpt -verbose 1 -droute_end_iter 7
  eco_release_wires $held
}
if {![design_is_routed]} {
  error "design has unrouted nets"
}

set changes [eco_changes $block $snapshot]
foreach key {added removed resized moved} {
  if {[llength [dict get $changes $key]]} {
    error "b0 Vt swaps: [llength [dict get $changes $key]] cells $key"
  }
}
eco_thaw $flops
eco_thaw $clock_tree
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

set after [eco_figures "b0 swapped"]
eco_summary $before $after $changes
