source $::env(SCP_FLOW)/padding.tcl

# clock nets on the low-resistance layers the tree was estimated on
set_routing_layers -clock M5-M6
set_wire_rc -clock -layer M5

# layer capacity
# M2 and M3 carry the cell pins' access, where route-04's first detailed pass
# left 63% and 22% of its violations, while M5 to M7 were 13%, 30% and 0.2%
# used. Keeping 65% of M2 and 50% of M3 from the global router, and 15% of
# M5 to M7, moved a third of the M2 demand upwards with no overflow and the
# same wire length (run route-07).
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
