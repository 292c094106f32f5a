source $::env(SCP_FLOW)/views/load.tcl
set corner $::env(SCP_CORNER)
set dir $::env(SCP_VIEW_DIR)
load_corners $corner
read_liberty -corner $corner $dir/scp_$corner.lib
read_lef $::env(TECH_LEF)
read_lef $dir/scp.lef

# a top of one instance, with the ports of the block's netlist
set in [open $dir/scp.v]
set declarations [regexp -all -inline -line {^ (?:input|output) .*;$} [read $in]]
close $in
set names {}
foreach declaration $declarations {
  lappend names [string trimright [lindex $declaration end] ";"]
}
set top $dir/logs/context.v
set out [open $top w]
puts $out "module scp_context ([join $names {, }]);"
puts $out [join $declarations \n]
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $out "scp block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $top
link_design scp_context

read_sdc $dir/scp_func.sdc
# the model's arcs carry no derate, so the block's cell is derated as the
# top would derate it
set_timing_derate -early 0.95
set_timing_derate -late 1.05

file mkdir $dir/timing
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
set report $dir/timing/context_$corner.rpt
sta::redirect_file_begin $report.partial
puts "scp_$corner.lib against scp_func.sdc, corner $corner"
foreach side $sides {
  report_checks -path_delay $side -from [all_inputs -no_clocks] -format end -group_path_count 10
  report_checks -path_delay $side -to [all_outputs] -format end -group_path_count 10
}
sta::redirect_file_end
file rename -force $report.partial $report
