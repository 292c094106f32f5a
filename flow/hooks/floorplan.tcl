source $::env(SCP_FLOW)/scan_replace.tcl
