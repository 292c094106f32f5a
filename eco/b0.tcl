set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The first round reads A0's final database and its parasitics. The second
# reads the first round's result and the parasitics extracted from it, and
# runs only where the first round left a transition or hold miss. A setup
# miss alone is left to the Vt session that follows (eco/b0_vt.tcl), which
# needs no reroute: in route-12's B0 the second round's setup repair took
# setup from -25.2 to -32.8 ps once extracted, for 32 minutes, and the Vt
# session took it to +7.2 ps (a trial on the first round's result: +2.7 ps).
set round [expr {[info exists ::env(SCP_B0_ROUND)] ? $::env(SCP_B0_ROUND) : 1}]
if {$round == 1} {
  set base $::env(SCP_ECO_BASE)
  read_db $base/6_final.odb
  read_sdc $base/6_final.sdc
  set parasitics $base/6_final.spef
} else {
  read_db $::env(RESULTS_DIR)/6_1_fill.odb
  read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  set parasitics $::env(OBJECTS_DIR)/b0.spef
}
source $::env(PLATFORM_DIR)/setRC.tcl
source constraints/b0.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SCP_FLOW)/eco_procs.tcl
source $::env(SCP_FLOW)/eco_ndr.tcl
set block [ord::get_db_block]
set started [clock seconds]

set before [eco_figures "b0 round $round before"]
if {$round > 1} {
  set needed [expr {[lindex [dict get $before slew] 1] > 0}]
  foreach name {hold_slow hold_fast} {
    if {[lindex [dict get $before $name] 0] < 0} {
      set needed 1
    }
  }
  if {!$needed} {
    puts "b0: round $round: transition and hold met on the extracted parasitics, no edit\
      (setup [lindex [dict get $before setup_slow] 0] ps goes to the Vt session)"
    exit
  }
}
set clock_tree [eco_freeze $block clock]
remove_fillers
set snapshot [eco_snapshot $block]

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# output-port buffers far from a slow port, moved beside their pins
set port_buffers [eco_port_buffers_to_pins $block 10.0 0.85]
eco_repair_port_inputs $port_buffers

# data-net transition
# Nets are taken to 85% of the limit, because the new and rerouted nets have
# no parasitics until the database is extracted again, and B0's first run
# (b0-01) came out of routing with 88 pins over 110 ps. The flops stay free,
# since the resizer puts no buffer on a pin of a don't-touch cell (RSZ-3003).
eco_resize_slew 3 0.85

# hold at 10 ps of uncertainty
set ::env(HOLD_SLACK_MARGIN) 2
source $::env(SCP_FLOW)/hold_repair.tcl

# setup at 900 MHz, after the buffers above, on failing paths only
# The flops keep their masters, and so do the drivers of the nets within 20%
# of the transition limit, whose nets a resize would route again.
set flops [eco_freeze $block flops]
set drivers [eco_freeze_slew_drivers 0.8]
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence sizeup,vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
eco_thaw $drivers
eco_thaw $flops

# legalize, with every unchanged cell locked but the moved port buffers, and
# destroy the wires of the nets whose pins changed or moved
set changes [eco_changes $block $snapshot]
eco_legalize $block $changes $port_buffers
set changes [eco_changes $block $snapshot]
eco_destroy_wires $block $changes

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_b0_round$round.rpt

# The stock detailed route, with every other wire a regular wire of the
# database: no wire is held as a special wire.
set route_args [list -output_drc $::env(REPORTS_DIR)/b0_round${round}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
# the kept wires' non-default rules off for the router (flow/eco_ndr.tcl)
set kept_ndr [eco_kept_ndr_off $block]
set routing_started [clock seconds]
detailed_route {*}$route_args
eco_kept_ndr_on $kept_ndr
puts "eco: detailed route took [expr {([clock seconds] - $routing_started) / 60}] min"
if {![design_is_routed]} {
  error "design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
eco_thaw $clock_tree

# written as the fill stage of the b0 variant, from which the flow's final
# report and GDS merge continue
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
eco_extract $::env(OBJECTS_DIR)/b0.spef
set after [eco_figures "b0 round $round after"]
eco_summary $before $after $changes
puts "eco: took [expr {([clock seconds] - $started) / 60}] min"
