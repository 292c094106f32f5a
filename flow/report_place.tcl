source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# size
# The design area includes the spare cells, and the cell count leaves them
# out.
report_design_area
set cells 0
set flavors {L 0 R 0 SL 0}
set spare_count 0
set spare_area 0
set unit [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($unit * $unit)}]
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    dict incr flavors $flavor
  }
}
puts "report: $cells cells without taps, macros and spares, by flavor $flavors"
puts [format "report: spare cells: %d, area %.1f um2, counted apart" $spare_count $spare_area]

# setup at the slow corner, hold at the fast corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end
