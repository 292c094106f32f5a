place-07 and place-08: the carry-save multiplier and the DE bypass selects
==========================================================================

Both runs place the RTL of commit 0e69968 (the multiplier split at its
carry-save point, the EX operands taken by one-hot selects registered in DE),
from the same synthesis and floorplan. place-07 ran ``make place`` at 8
threads with the flow of commit 0e69968. place-08 repeated the placement at 4
threads with the placer's routability mode off (``GPL_ROUTABILITY_DRIVEN =
0``); a third run at 4 threads kept the mode with its target raised from 1.01
to 1.03 and gave the same placement, to the cell. Synthesis gave 57,142 cells
(58,041 at commit 7dab7a1), 7,174.9 um2 of cells and 4,340.5 um2 of macros.

Results
-------

============================  ===============  ===============  ===============
figure                        place-06         place-07         place-08
============================  ===============  ===============  ===============
RTL commit                    e34e7c9          0e69968          0e69968
routability mode              on               on               off
setup WNS, slow corner        -117.8 ps        -300.0 ps        +10.0 ps
setup TNS, slow corner        -10,869 ps       -56,126 ps       0
failing endpoints             311              947              0
hold WNS, fast corner         -7.5 ps          -7.0 ps          -5.0 ps
============================  ===============  ===============  ===============

The goal of -55 ps is met by place-08, with 10 ps to spare. The worst paths
there are the EX constant and the MEM result, and no multiplier register is
among the 100 worst endpoints.

Diagnosis of place-07
---------------------

The placer's routability estimate was 1.0205 after its first round, against a
target of 1.01 (place-06 stopped at 1.0174 after two rounds). It ran eleven
rounds of cell inflation, each reverted to the same snapshot, and ended at a
target density of 0.66 with a uniformly spread placement. The intake entries,
which sit within 18 um of the west edge in place-06, were spread up to
x = 126 um, and the EX vector register up to x = 177 um:

=============================================  ========  ========  ========
path group (place-07)                          ends      worst     TNS
=============================================  ========  ========  ========
cache-hit stall into ``ex_vec`` enables          46      -300.0    -4,654
stall into ``de_vec`` and ``de_instr``           96      -257.9    -9,294
``bundle_valid`` into the intake entries        234      -201.3   -16,932
=============================================  ========  ========  ========

Each of these paths ends in a chain of six to eight wire buffers (about 230
ps) to a register placed far from its logic. The routability mode is off from
place-08 on, and congestion is judged at global routing, which has its own
layer adjustments.

RTL freeze
----------

The RTL is frozen at commit 0e69968 with this placement. The outline is fixed
in flow/floorplan.py as a core of 184.68 x 115.56 um (21,341.6 um2), which
holds the synthesized cells and macros at 53.96%, with an aspect of 1.598.
Later RTL changes need a reason from a report, a review or a failing test.
