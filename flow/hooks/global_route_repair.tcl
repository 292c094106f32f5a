# timing repair after global routing
# The flow's own repair (skipped by SKIP_INCREMENTAL_REPAIR) would repair hold
# with ordinary buffers only, so the same steps are run here with the hold
# cells freed for the hold pass, and the guides are written again.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
source $::env(SCP_FLOW)/hold_repair.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# hold after the incremental route
# Rerouting moves clock wires too: in route-04 one scan link went from +10.1
# to -9.1 ps of hold across the last incremental route, with the capture
# leaf's balance buffer later by 19 ps. Hold is repaired once more on the
# new routes.
estimate_parasitics -global_routing
if {[sta::worst_slack_cmd min] < $::env(HOLD_SLACK_MARGIN) * 1e-12} {
  source $::env(SCP_FLOW)/hold_repair.tcl
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
  estimate_parasitics -global_routing
}
report_tns
report_wns
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
