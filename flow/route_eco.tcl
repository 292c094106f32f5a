# Post-route round
# The closing edits are made before the detailed route, on the global route
# (flow/route_prep.tcl), and the stock router runs to its end. This round
# makes only the few edits that the extracted figures still call for, in the
# incremental flow: global_route -start_incremental, the edits, the wires of
# the changed nets destroyed, global_route -end_incremental and the stock
# detailed_route, with every other wire a regular wire of the database. No
# wire is held as a special wire. A round whose figures are met writes its
# input unchanged. The stage runs it twice at most: the second round reads
# the first's result and the parasitics extracted from it.
set round [expr {[info exists ::env(SCP_ECO_ROUND)] ? $::env(SCP_ECO_ROUND) : 1}]
if {$round == 1} {
  set input 5_2_route_pre_eco
  set parasitics 5_2_route_pre_eco
  set output 5_2_route_eco
} else {
  set input 5_2_route
  set parasitics 5_2_route_eco[expr {$round == 2 ? "" : $round - 1}]
  set output 5_2_route_eco$round
}

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SCP_FLOW)/eco_procs.tcl
source $::env(SCP_FLOW)/eco_ndr.tcl
set block [ord::get_db_block]
set started [clock seconds]

# extracted parasitics from a session of their own (flow/route_eco_extract.tcl),
# read into each corner: extracting here would drop the router's patch
# rectangles from every wire that this round writes
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$parasitics.spef
}
set before [eco_figures before]

# The round edits only where sign-off's limits are missed: a pin over the
# transition limit, or negative setup or hold slack.
set needed [expr {[lindex [dict get $before slew] 1] > 0}]
foreach name {setup_slow hold_slow hold_fast} {
  if {[lindex [dict get $before $name] 0] < 0} {
    set needed 1
  }
}
if {!$needed} {
  puts "eco: round $round: transition, setup and hold met on the extracted parasitics, no edit"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  file copy -force $::env(OBJECTS_DIR)/$parasitics.spef $::env(OBJECTS_DIR)/$output.spef
  exit
}

set snapshot [eco_snapshot $block]
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# output-port buffers far from a port over 85% of the limit, beside their pins
set port_buffers [eco_port_buffers_to_pins $block 10.0 0.85]
eco_repair_port_inputs $port_buffers

# max transition, to 85% of the limit, since a changed net has no parasitics
# until it is routed and extracted
eco_resize_slew 3 0.85

# setup: failing paths only, by sizing and Vt swap, after the transition
# buffers, whose paths it must see
repair_timing -setup -setup_margin 3 -repair_tns 100 -sequence sizeup,vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose

# hold with the kit's hold cells; the flow's margin also covers its
# parasitic estimate, which extraction has replaced here
set ::env(HOLD_SLACK_MARGIN) 2
source $::env(SCP_FLOW)/hold_repair.tcl

# legalize, with every unchanged cell locked, and destroy the wires of the
# nets whose pins changed or moved
set changes [eco_changes $block $snapshot]
eco_legalize $block $changes $port_buffers
set changes [eco_changes $block $snapshot]
eco_destroy_wires $block $changes

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$output.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1]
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

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# only after the database is written: extraction drops the patch rectangles
define_process_corner -ext_model_index 0 X
eco_extract $::env(OBJECTS_DIR)/$output.spef
set after [eco_figures after]
eco_summary $before $after $changes
puts "eco: took [expr {([clock seconds] - $started) / 60}] min"
