# functional mode, 900 MHz core and 400 MHz AHB
set mode func
set core_period 1111
set bus_period 2500
set hold_scan_enable 1
source constraints/common.sdc
