source $::env(SCP_FLOW)/views/load.tcl
set corner $::env(SCP_CORNER)
set dir $::env(SCP_VIEW_DIR)
load_corners $corner
read_db $::env(SCP_VIEW_DB)
read_corner_spef $corner

# func constraints without set_driving_cell, because the model would count
# the driver on the clock port into every arc (about 25 ps) and so hide hold
# at the top. the budgets are read before the tree, without reference pins,
# since the model's arcs start at the pins.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source constraints/func.sdc
foreach file $::env(SCP_REVISION_SDC) {
  source $file
}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $dir/logs/model_$corner.sdc

# the model comes out without the derates, which the top applies itself
write_timing_model -library_name scp_$::env(SCP_REVISION)_$corner -cell_name scp $dir/scp_$corner.lib
