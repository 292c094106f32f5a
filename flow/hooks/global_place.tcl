source $::env(SCP_FLOW)/scan_stitch.tcl
global_connect
estimate_parasitics -placement
