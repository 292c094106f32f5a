source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# size
report_design_area
set cells 0
set flavors {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    dict incr flavors $flavor
  }
}
puts "report: $cells cells without taps and macros, by flavor $flavors"

# setup at the slow corner, hold at the fast corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end
