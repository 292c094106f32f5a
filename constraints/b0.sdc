# B0 revision, read after the mode's own file: hold uncertainty and the
# data-net transition limit of the late change
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
