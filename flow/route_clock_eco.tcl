# Clock-tree edits on the closing stage's routed database, on its extracted
# parasitics: a second leaf buffer where a register clock pin's edge is too
# slow, and the late and early clock-gate subtrees moved towards the mean
# (flow/clock_eco.tcl). Only the edited nets are rerouted. Timing is repaired
# by the closing stage's second round, on parasitics extracted after this.
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_2_route_eco.spef
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SCP_FLOW)/eco_procs.tcl
source $::env(SCP_FLOW)/clock_eco.tcl
set block [ord::get_db_block]
set snapshot [eco_snapshot $block]

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

clock_eco_slew $block
clock_eco_skew $block

# legalize, with every unchanged cell locked
set changes [eco_changes $block $snapshot]
eco_legalize $block $changes
set changes [eco_changes $block $snapshot]
eco_destroy_wires $block $changes
clock_eco_destroy_wires $block
foreach key {added removed resized moved} {
  puts "clock eco: cells $key [llength [dict get $changes $key]]"
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_clock_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_clock_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
lappend route_args -droute_end_iter 7
set held [eco_hold_wires $block]
detailed_route {*}$route_args
eco_release_wires $held
if {![design_is_routed]} {
  error "design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
