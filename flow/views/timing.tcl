source $::env(SCP_FLOW)/views/load.tcl
set corner $::env(SCP_CORNER)
set mode $::env(SCP_MODE)
load_corners $corner
read_db $::env(SCP_VIEW_DB)
read_corner_spef $corner

set ::clock_tree_built 1
source constraints/$mode.sdc
foreach file $::env(SCP_REVISION_SDC) {
  source $file
}

file mkdir $::env(SCP_VIEW_DIR)/timing
set report $::env(SCP_VIEW_DIR)/timing/${mode}_$corner.rpt
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

sta::redirect_file_begin $report.partial
puts "mode $mode, corner $corner"
foreach clock {core_clk hclk} {
  puts [format "mean clock arrival %s: %.1f ps" $clock [mean_clock_arrival $clock]]
}
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

foreach side $sides {
  report_worst_slack -$side
  report_tns -$side
  report_checks -path_delay $side -format summary -group_path_count 10
  report_checks -path_delay $side -from $inputs -format summary -group_path_count 10
  report_checks -path_delay $side -to $outputs -format summary -group_path_count 10
  report_checks -path_delay $side -sort_by_slack -fields {slew capacitance}
}
sta::redirect_file_end
file rename -force $report.partial $report
