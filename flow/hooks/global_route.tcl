# clock nets on the low-resistance layers the tree was estimated on
set_routing_layers -clock M5-M6
set_wire_rc -clock -layer M5

# M2 carries the cell pins' access, and filled to half its capacity it left
# the detailed router with some 24,000 violations after its first pass (run
# route-02), so global routing keeps more of it free
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
