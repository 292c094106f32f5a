# The stage runs this script three times. The first round reads the router's
# result and also reroutes the nets in the router's last violations. The
# second reads the first round's result after the clock-tree edits of
# flow/route_clock_eco.tcl, and the third reads the second's, each on the
# parasitics extracted after the step before it.
set round [expr {[info exists ::env(SCP_ECO_ROUND)] ? $::env(SCP_ECO_ROUND) : 1}]
if {$round == 1} {
  set input 5_2_route_pre_eco
  set parasitics 5_2_route_pre_eco
  set output 5_2_route_eco
} elseif {$round == 2} {
  set input 5_2_route
  set parasitics 5_2_route_clock
  set output 5_2_route_eco2
} else {
  set input 5_2_route
  set parasitics 5_2_route_eco[expr {$round - 1}]
  set output 5_2_route_eco$round
}

set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SCP_FLOW)/eco_procs.tcl
set block [ord::get_db_block]
set started [clock seconds]

# extracted parasitics from a session of their own (flow/route_eco_extract.tcl),
# read into each corner: extracting here would drop the router's patch
# rectangles from every wire that this stage writes
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/$parasitics.spef
}
set before [eco_figures before]
set snapshot [eco_snapshot $block]

# the global router follows every edit from here on
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# max transition
# Nets are taken to 85% of the limit, because a buffered net has no
# parasitics until it is routed and extracted, and route-09's second round
# left a scan-enable net that it had buffered at 130 ps at 170 ps once routed.
eco_resize_slew 3 0.85

# setup: failing paths only, by sizing and Vt swap
# This comes after the transition repair, whose buffers it must see (route-09's
# second round lost 34 ps on the scan-enable paths to the clock gates behind
# one). Endpoints within 3 ps of failing are taken too, because the rerouted
# nets of resized cells can move a path by that much.
repair_timing -setup -setup_margin 3 -repair_tns 100 -sequence sizeup,vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose

# hold with the kit's hold cells
# The flow's margin also covers its parasitic estimate, which extraction has
# replaced here, so only 2 ps are kept for the rerouted nets.
set ::env(HOLD_SLACK_MARGIN) 2
source $::env(SCP_FLOW)/hold_repair.tcl

# legalize, with every unchanged cell locked
set changes [eco_changes $block $snapshot]
eco_legalize $block $changes
set changes [eco_changes $block $snapshot]
eco_destroy_wires $block $changes

# nets in the router's violations
# The router's first run stops after two passes. The nets named in its
# remaining violations are routed again here, with every other wire held.
# The router's count in a later step covers only the tiles that it worked,
# so the violations that an earlier step left stay in its report alone
# (route-09 kept 17 shorts from its first round through two later rounds
# that reported none). Each later round therefore routes the nets of every
# earlier step's violations again.
if {$round == 1} {
  set reports [list 5_route_drc.rpt]
} else {
  set reports [list 5_2_route_eco_drc.rpt 5_2_route_clock_eco_drc.rpt]
  for {set earlier 2} {$earlier < $round} {incr earlier} {
    lappend reports 5_2_route_eco${earlier}_drc.rpt
  }
}
foreach report $reports {
  eco_destroy_violation_wires $block $::env(REPORTS_DIR)/$report
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$output.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
# The router's eighth pass is a stubborn-tile pass whose memory grows with
# the threads: 44.9 GB at 10 threads on route-09 (18 violations left of 34),
# and over the machine's 48 GB at 14 threads in make signoff's run
# signoff-01, which the kernel stopped after the seventh pass had left 32.
# The stage stops after seven passes, and each later round reroutes the nets
# of every earlier step's violations.
lappend route_args -droute_end_iter 6
set routing_started [clock seconds]
set held [eco_hold_wires $block]
detailed_route {*}$route_args
eco_release_wires $held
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
