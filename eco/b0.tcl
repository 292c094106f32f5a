set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The first round reads A0's final database and its parasitics. The second
# reads the first round's result and the parasitics extracted from it, since
# the nets that the first round rerouted around held wires can come out
# longer than their estimate (b0-04: a scan-enable net at 151 ps).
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
set block [ord::get_db_block]
set started [clock seconds]

set before [eco_figures "b0 round $round before"]
set clock_tree [eco_freeze $block clock]
remove_fillers
set snapshot [eco_snapshot $block]

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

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
# The flops are frozen here, so that they keep their masters.
set flops [eco_freeze $block flops]
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence sizeup,vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
eco_thaw $flops

# legalize, with every unchanged cell locked
set changes [eco_changes $block $snapshot]
eco_legalize $block $changes
set changes [eco_changes $block $snapshot]
eco_destroy_wires $block $changes

# Later rounds also route again the nets of every earlier router step's
# violations, which the router counts only in the tiles that it works.
if {$round > 1} {
  set reports [list b0_drc.rpt b0_vt_drc.rpt]
  for {set earlier 2} {$earlier < $round} {incr earlier} {
    lappend reports b0_round${earlier}_drc.rpt
  }
  foreach report $reports {
    if {[file exists $::env(REPORTS_DIR)/$report]} {
      eco_destroy_violation_wires $block $::env(REPORTS_DIR)/$report
    }
  }
  set report b0_round${round}_drc.rpt
} else {
  set report b0_drc.rpt
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_b0.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/$report -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
# bounded as in A0's closing stage, whose stubborn-tile passes stalled
lappend route_args -droute_end_iter 7
set routing_started [clock seconds]
set held [eco_hold_wires $block]
detailed_route {*}$route_args
eco_release_wires $held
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
