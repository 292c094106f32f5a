# Parasitics of the routed database for the closing stage, extracted in a
# session of its own.
# extract_parasitics re-encodes every wire of the database that it reads and
# drops the router's patch rectangles: on route-08's routed database they fell
# from 116,023 to 584 (runs/extract-patches-01.rst), and the closing stage that had
# extracted before it wrote its result left sign-off 13,445 minimum-area
# violations on M2. The closing stage therefore reads this file and writes its
# database before it extracts again.
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(SCP_EXTRACT_DB)] ? $::env(SCP_EXTRACT_DB) : "5_2_route_pre_eco"}]
set output [expr {[info exists ::env(SCP_EXTRACT_SPEF)] ? $::env(SCP_EXTRACT_SPEF) : $input}]
load_design $input.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$output.spef
