# Closing repairs on the global route, before the detailed route
# The transition repair and the setup and hold repair are made here, after
# the clock-tree edits of flow/route_prep_clock.tcl, on the global router's
# parasitic estimate, so that the detailed route that follows routes every
# net once and no net is rerouted later around held wires. The margins
# against the estimate are derived in the plan's section on routing and
# closure, from the estimate and the extraction of one and the same netlist.
# The script reads 5_1_grt_clock.odb and writes 5_1_grt.odb, which the
# detailed route reads.
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_clock.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SCP_FLOW)/eco_procs.tcl
set block [ord::get_db_block]
set started [clock seconds]

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
estimate_parasitics -global_routing
set before [eco_figures before]
set snapshot [eco_snapshot $block]

# max transition, by the resizer's own repair at a limit 20% below
# sign-off's: 120 ps on the estimate for 150 ps extracted
repair_design -slew_margin 20 -cap_margin 0 -verbose
estimate_parasitics -global_routing

# setup, after the transition buffers, whose paths it must see, with 5 ps
# kept against the estimate
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# hold with the kit's hold cells, with 12 ps kept against the estimate
set ::env(HOLD_SLACK_MARGIN) 12
source $::env(SCP_FLOW)/hold_repair.tcl

# legalize, with every unchanged cell locked, in an incremental route
global_route -start_incremental
set changes [eco_changes $block $snapshot]
eco_legalize $block $changes
set changes [eco_changes $block $snapshot]
foreach key {added removed resized swapped moved} {
  puts "prep: cells $key [llength [dict get $changes $key]]"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_prep.rpt
estimate_parasitics -global_routing

# a second round where setup fails on the new routes
# The repairs time the nets of new buffers on a placement estimate until the
# incremental route above routes them. In signoff-06 the transition buffers
# on a 140 um net from the load/store unit's address register to the tag
# compare came out on detours in congested tiles, and setup fell from +5.2 ps
# at the end of the setup repair to -38.9 ps once they were routed. The
# second round repairs setup and hold again on those routes.
lassign [eco_slack slow max] worst
if {$worst < 0} {
  puts [format "prep: setup %.1f ps on the incremental route, second round" $worst]
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  source $::env(SCP_FLOW)/hold_repair.tcl
  global_route -start_incremental
  set changes [eco_changes $block $snapshot]
  eco_legalize $block $changes
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_prep2.rpt
  estimate_parasitics -global_routing
}
set changes [eco_changes $block $snapshot]
set after [eco_figures after]
eco_summary $before $after $changes
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
puts "prep: took [expr {([clock seconds] - $started) / 60}] min"
