# clock nets on the low-resistance layers the tree was estimated on
set_routing_layers -clock M5-M6
set_wire_rc -clock -layer M5
