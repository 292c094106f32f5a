b0-01: the B0 change on route-08's final database
=================================================

eco/b0.tcl (commit b827a07) read route-08's final database and its SPEF,
with each mode's constraints followed by constraints/b0.sdc (10 ps of hold
uncertainty, 110 ps data-net transition). It ran at 6 threads beside A0's
sign-off run, and the flow's final report and GDS merge finished it as the
``b0`` variant. The clock tree and clock nets were don't-touch throughout,
and the flops for the setup repair.

::

   eco b0 before: setup_slow WNS     1.9 ps, TNS      0.0 ps, 0 failing endpoints
   eco b0 before: hold_slow  WNS    18.5 ps, TNS      0.0 ps, 0 failing endpoints
   eco b0 before: hold_fast  WNS     0.9 ps, TNS      0.0 ps, 0 failing endpoints
   eco b0 before: 984 pins over 110 ps of transition (249 data nets, 0 pins on clock nets), worst 164.6 ps
   eco: transition round 1, 984 pins on 249 nets, 185 drivers resized, 72 nets left
   eco: 3 transition misses left, 75 buffers added

At 10 ps of hold uncertainty no endpoint of A0 failed, so the change was
about the transitions alone: 249 data nets over 110 ps. The router took the
554 changed nets from 1,332 violations to 9 in eight passes (33 minutes).

========================================  =============  ==============
figure (extracted, B0 constraints)        A0 (before)    B0 (after)
========================================  =============  ==============
setup, slow corner                        +1.9 ps        -42.1 ps, TNS -1,411.2 ps, 65 endpoints
hold, slow corner                         +18.5 ps       +19.0 ps
hold, fast corner                         +0.9 ps        +2.1 ps
pins over 110 ps (data nets)              984 (249)      87 (25)
worst data-net transition                 164.6 ps       214.3 ps
cells added, resized, moved                              85, 185, 82
SLVT share                                               7.51%
========================================  =============  ==============

The ECO took 37 minutes, and 44 with the final report and GDS. It added
0.14% of cells and moved 0.13%, against 3% and 2%.

B0 misses setup by 42.1 ps. Setup was repaired first and the transition
repair came after it, so the 185 larger drivers, whose inputs load the
paths before them, and the 75 buffers were never timed for setup, and the
new nets had no parasitics until the final extraction. The transitions also
came out worse on 25 rerouted nets, as in A0's closing stage. The script's
order must end with a setup repair on extracted parasitics after the
transition repair, and judge transitions after routing. That run was not
made in this session.
