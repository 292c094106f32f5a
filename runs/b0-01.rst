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

Sign-off
--------

``signoff run signoff/scp_b0.toml`` ran at 8 jobs on a checkout of commit
0523135 (27.6 minutes), and scripts/own_checks.sh with ``--eco-base`` on
A0's final database:

::

   SIGNOFF FAIL scp_b0 (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical, record; not applicable: antenna, rebuilt, levels, faults
   PASS eco_count: 0.14% added, 0.13% moved, hold buffers 0.76% of cell area (limits 3%, 2%, 8%)
   PASS hold_buffer_share: 631 hold buffers (631 of them HB cells), 64.4 of 8492.2 um2 of cell area (0.76%, limit 8%)
   PASS slvt_share: 4577 of 61404 cells SLVT (7.45%, limit 28%), 6.42% of cell area

The frozen group passed: ports, pins and their order, the outline, the clock
tree and the logic are A0's. Setup failed at -36.5 ps (51 endpoints), 88
pins are over 110 ps (worst 214.3 ps), two clock pins at 69.4 ps (the frozen
tree of A0), and routing, DRC and LVS carry A0's held-wire errors with 6 more
shorts (23). The run was made without ``--record``, so the record group
found no row for scp_b0. The views of B0 were built from this database in
18.1 minutes at 2 threads. The release runs (``--release``) were not made.
