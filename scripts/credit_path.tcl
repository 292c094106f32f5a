# usage, from the project root: OWN_DB=ODB [OWN_CREDIT_BUDGET=PS] [OWN_SPEF=SPEF]
#   [OWN_SDC_EXTRA=SDC] openroad -exit scripts/credit_path.tcl
#
# Holds the path from vec_credit to the registers that it reaches to the
# plan's budget (450 ps at the slow corner, from the port's arrival to the
# register's data pin). The time outside the block is the port's input delay,
# so the budget is measured from the point after it.

set ::env(OWN_CHECK) credit_path
set ::env(OWN_CORNER) slow
source scripts/timing_setup.tcl

set credit_budget [expr {[info exists ::env(OWN_CREDIT_BUDGET)] ? $::env(OWN_CREDIT_BUDGET) : 450}]
if {![string is double -strict $credit_budget]} {
  own_fail credit_path "budget $credit_budget is not a number"
}

# every register that vec_credit reaches, since the one with the least slack
# need not have the longest path inside
sta::redirect_string_begin
report_checks -from [get_ports vec_credit] -path_delay max -format full -digits 1 \
  -group_path_count 200 -endpoint_path_count 1
set report [sta::redirect_string_end]

set inside -1
set paths 0
foreach path [lrange [split [regsub -all {\nStartpoint:} "\n$report" "\x01"] "\x01"] 1 end] {
  if {![regexp -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+[v^]\s+input external delay} $path -> start]
      || ![regexp -line {^\s*([-0-9.]+)\s+data arrival time} $path -> arrival]
      || ![regexp -line {^Endpoint: (\S+)} $path -> name]} {
    own_fail credit_path "a path from vec_credit could not be read"
  }
  incr paths
  if {$arrival - $start > $inside} {
    set inside [expr {$arrival - $start}]
    set endpoint $name
    set longest "Startpoint:$path"
  }
}
if {!$paths} {
  own_fail credit_path "no path from vec_credit to a register"
}
puts $longest

set summary [format "%.1f ps from vec_credit to %s, the longest of %d paths at the slow corner, budget %s ps (%s, %s)" \
  $inside $endpoint $paths $credit_budget $constraints $parasitics]
if {$inside > $credit_budget} {
  puts "FAIL credit_path: $summary"
  exit 1
}
puts "PASS credit_path: $summary"
