# functional clocks and budgets with scan_en left free, so that the flow also
# repairs hold on the shift paths; sign-off reads func.sdc and shift.sdc
set mode func
set core_period 1111
set bus_period 2500
set hold_scan_enable 0
source constraints/common.sdc
