# Clock-tree edits on the global route, before the detailed route, and the
# output-port buffers that lie far from their pins
# A leaf whose register clock pins are slow gets a twin buffer, and the late
# and early clock-gate subtrees move towards the mean arrival
# (flow/clock_eco.tcl), on the global router's parasitic estimate. The edits
# are made by hand on the database, which leaves the parasitic estimator in a
# state that stops the resizer's repairs with EST-0104 in the same session,
# so the repairs run in a session of their own (flow/route_prep.tcl). The
# script reads the global route as the flow's own repair left it
# (5_1_grt_base.odb) and writes 5_1_grt_clock.odb.
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_base.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SCP_FLOW)/eco_procs.tcl
source $::env(SCP_FLOW)/clock_eco.tcl
set block [ord::get_db_block]

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
estimate_parasitics -global_routing
set snapshot [eco_snapshot $block]
global_route -start_incremental

# A leaf is split at 62 ps on the estimate: on one netlist the extracted
# register clock-pin slew ran from 12.5 ps under to 2.3 ps over the estimate
# (the plan's section on routing and closure).
clock_eco_relay $block 80.0
clock_eco_slew $block 62.0
clock_eco_skew $block

# Output-port buffers far from a port over 80% of the transition limit move
# beside their pins, so that the long wire lies ahead of the buffer, where
# the repair session buffers it: in route-11 the port ahb_hrdata[16], whose
# buffer sat 35 um from its pin, read 217.9 ps on the estimate and 203.6 ps
# extracted, and no size of the buffer helps at the far end of the wire.
set port_buffers [eco_port_buffers_to_pins $block 10.0 0.8]

set changes [eco_changes $block $snapshot]
eco_legalize $block $changes $port_buffers
set changes [eco_changes $block $snapshot]
foreach key {added removed resized moved} {
  puts "clock eco: cells $key [llength [dict get $changes $key]]"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_prep_clock.rpt
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_clock.odb
