route-04: the frozen RTL through global routing, and a detailed route stopped
=============================================================================

The placement of place-08 (RTL of commit 0e69968, 4 threads) went through the
clock-tree step and global routing with the flow of commit a66a563 at 8
threads, and detailed routing started at 14 threads, alone on the machine.

Clock tree
----------

The tree step built the tree with the gate and register cluster settings of
cts-trial-02, delayed 236 of 645 leaf nets by one buffer, ordered the scan
chains by leaf, made one setup pass and repaired hold with the hold cells and
a 10 ps margin.

===========================================  =================  ================
figure (placement parasitics)                slow corner        fast corner
===========================================  =================  ================
register clock arrivals                      271.4 - 316.4 ps   153.6 - 188.9 ps
skew                                         45.0 ps            35.3 ps
registers on port paths, from the mean       -10.2 to +26.8 ps  -7.8 to +18.3 ps
setup after the tree step                    no failing path
shift links across leaf nets                 5,534 before, 663 after
shift links across clock gates               4,389 before, 492 after
hold buffers                                 588 (579 HB cells), 0.71% of cell area
===========================================  =================  ================

Global route
------------

The global router needed 29 extra rounds and ended with no overflow on any
layer. Usage of the derated capacity was M2 59.1%, M3 46.9%, M4 44.2%, M5
12.9%, M6 30.1% and M7 0.2%. Setup before the repair was -46.1 ps at 158
endpoints (all in the multiplier's sum and the MEM result); the repair took it
to +0.7 ps. Hold repair added 38 buffers (626 in all, 617 of them HB cells,
0.75% of cell area). Three HB4xp67 cells drove 110.2 to 123.0 ps at the slow
corner, which the later flow fixes (runs/hold-01.rst). Cells were 60.45% of
the core with the macros, and 7.40% of them SLVT.

Detailed route
--------------

The first pass took 33.7 minutes and left 20,369 violations (route-02:
24,509 after 63 minutes at 8 threads):

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    176      0     74      0     71      0     19      0
   EOL                  0      0   1015      0    179      0     92      0      7      0     32      0      1
   Metal Spacing       98      0    412      0   1115      0    325      0    123      0    218      0     14
   Recheck             15      0   3638      0   2323      0    559      0     94      0      7      0      1
   Short                0      1   1211     47    320     15    257     14     69      7    191      0      0
   eolKeepOut           0      0   6453      0    572      0    457      0     27      0    117      0      3

The second pass reached 10% in 5.4 minutes, so it would have taken some 50
minutes, and the run was stopped there.

Diagnosis: 12,744 of the violations are on M2, half of them end-of-line
keep-out, with shorts and end-of-line spacing, where cell pins are reached.
The logic area is evenly dense: 55% to 78% of each 10 um tile is cells, at 15
to 19 signal pins per um2, with no hot spot, while M5 carries 12.9% of its
capacity and M7 almost nothing. The next run pads every cell by one site on
each side in global and detailed placement, and raises the global-route
adjustments of M2 and M3 from 0.5 and 0.35 to 0.6 and 0.45, so that fewer
routes are planned on the layers that hold the pin access.
