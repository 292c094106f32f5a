# the tree is routed on M5 and M6, whose resistance is far below the
# platform's default clock estimate
set_wire_rc -clock -layer M5
