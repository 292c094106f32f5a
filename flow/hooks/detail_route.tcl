# the router again, on its own result
# The router's first passes reroute every net of each window. In route-06 the
# third of them took 47 minutes and removed 18% of the violations, while one
# pass of the router started on that routed database took 2,376 violations to
# 121 in ten minutes at two threads. The first run therefore stops after two
# passes, and this one keeps the wiring and repairs what is left.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
