source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCP_FLOW)/views/load.tcl
load_corners slow
read_db $::env(SCP_VIEW_DB)
set dir $::env(SCP_VIEW_DIR)

# every layer that holds a shape is blocked whole, apart from the pins
write_abstract_lef -bloat_occupied_layers $dir/scp.lef

# the supply netlist keeps taps, fill and decap for LVS
write_verilog -remove_cells [find_physical_only_masters] $dir/scp.v
write_verilog -include_pwr_gnd $dir/scp_power.v
