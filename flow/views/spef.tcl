source $::env(SCP_FLOW)/views/load.tcl
set corner $::env(SCP_CORNER)
load_corners $corner
read_db $::env(SCP_VIEW_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SCP_VIEW_DIR)/scp_$corner.spef
