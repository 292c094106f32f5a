# scan shift, both clocks from the 100 MHz tester clock
set mode shift
set core_period 10000
set bus_period 10000
set hold_scan_enable 0
source constraints/common.sdc
