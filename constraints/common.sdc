# mode, core_period, bus_period and hold_scan_enable come from the mode file;
# times in ps, loads in fF

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# design rules
set_max_transition 150 [current_design]

# test mode
if {$hold_scan_enable} {
  # functional mode holds scan_en low, so scan multiplexers and clock gate
  # test enables pass functional data only
  set_case_analysis 0 [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, input then output, in ps
if {$mode eq "func"} {
  array set budget {
    west  {500 500}
    east  {500 450}
    south {560 560}
    north {1100 1100}
    scan  {500 500}
  }
} else {
  array set budget {
    west  {2000 2000}
    east  {2000 2000}
    south {2000 2000}
    north {2000 2000}
    scan  {2000 2000}
  }
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

# west: bundle intake on core_clk
set west_inputs [get_ports {bundle_valid bundle_data[*]}]
set west_outputs [get_ports bundle_ready]
set_input_delay {*}$core_outside -min 0 $west_inputs
set_input_delay {*}$core_outside -max [lindex $budget(west) 0] $west_inputs
set_output_delay {*}$core_outside -min 0 $west_outputs
set_output_delay {*}$core_outside -max [lindex $budget(west) 1] $west_outputs

# east: vector output on core_clk
set east_inputs [get_ports vec_credit]
set east_outputs [get_ports {vec_valid vec_instr[*] vec_ctx[*] vec_operand_a[*] vec_operand_b[*] vec_release}]
set_input_delay {*}$core_outside -min 0 $east_inputs
set_input_delay {*}$core_outside -max [lindex $budget(east) 0] $east_inputs
set_output_delay {*}$core_outside -min 0 $east_outputs
set_output_delay {*}$core_outside -max [lindex $budget(east) 1] $east_outputs

# south: local memory on core_clk
set south_inputs [get_ports {lmem_req_ready lmem_rsp_valid lmem_rsp_data[*] lmem_ack}]
set south_outputs [get_ports {lmem_req_valid lmem_req_write lmem_req_addr[*] lmem_req_wdata[*] lmem_req_wstrb[*]}]
set_input_delay {*}$core_outside -min 0 $south_inputs
set_input_delay {*}$core_outside -max [lindex $budget(south) 0] $south_inputs
set_output_delay {*}$core_outside -min 0 $south_outputs
set_output_delay {*}$core_outside -max [lindex $budget(south) 1] $south_outputs

# north: AHB-Lite on hclk
set north_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set north_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$bus_outside -min 0 $north_inputs
set_input_delay {*}$bus_outside -max [lindex $budget(north) 0] $north_inputs
set_output_delay {*}$bus_outside -min 0 $north_outputs
set_output_delay {*}$bus_outside -max [lindex $budget(north) 1] $north_outputs

# north: scan, chain 15 on hclk and the rest on core_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$core_outside -max [lindex $budget(scan) 0] $core_scan_inputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$core_outside -max [lindex $budget(scan) 1] $core_scan_outputs
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$bus_outside -max [lindex $budget(scan) 0] [get_ports {scan_in[15]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$bus_outside -max [lindex $budget(scan) 1] [get_ports {scan_out[15]}]

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$bus_outside 0 [get_ports hresetn]
# core_rst_n and hresetn are asynchronous and each enters a two-stage
# synchronizer, so their paths are bounded by one core_clk period and have no
# hold check
set_max_delay -ignore_clock_latency 1111 -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# clock crossings
if {$mode eq "func"} {
  set core_launch [get_clocks core_clk]
  set bus_launch [get_clocks hclk]
} else {
  set core_launch [all_registers -clock core_clk]
  set bus_launch [all_registers -clock hclk]
}
# core_clk and hclk are asynchronous, and every path between them ends in a
# synchronizer or in the held request and acknowledge registers, so it is
# bounded by one core_clk period and has no hold check. in shift mode only
# register launches are bounded, because scan_en reaches both domains on a
# 2 ns budget and is timed against the 10 ns tester clock there.
set_max_delay -ignore_clock_latency 1111 -from $core_launch -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 1111 -from $bus_launch -to [get_clocks core_clk]
set_false_path -hold -from $core_launch -to [get_clocks hclk]
set_false_path -hold -from $bus_launch -to [get_clocks core_clk]
