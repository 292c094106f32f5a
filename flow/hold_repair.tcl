# hold repair with the kit's hold buffers
# HB1xp67 to HB4xp67 match the platform's don't-use pattern *xp*, so they are
# freed for hold repair alone, in RVT, which gives the most delay for the area.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
if {![llength $hold_cells]} {
  error "hold repair: no HB cell in the libraries"
}
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells

# hold buffers over 110 ps
# An HB cell that drives more than about 4.4 fF passes the 150 ps transition
# limit and fails the 110 ps one, with no resize that keeps its delay, so each
# such net is counted here and given a buffer of its own.
source $::env(SCP_FLOW)/hold_buffer_slew.tcl
