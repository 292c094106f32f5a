route-09: the closing stage again on route-08's routed database
================================================================

Route-08's detailed route (two passes, 2,207 violations) was taken through
the closing stage again: parasitics extracted in a session of their own
(runs/extract-patches-01.rst), the clock-tree edits of flow/clock_eco.tcl,
and three repair rounds. The first round ran the scripts of commit 57fc3c8,
the clock-tree edits and the second round those of 96d5018, and the third
round those of d1dfaa9. A fourth round, with the scripts of ddcbb75, and
the final stage followed on a copy of the third round's result. The
RTL, synthesis, placement, clock tree, global and detailed routing are
route-08's. Every step ran at 10 threads, except the third round and the
final stage at 12, alone on the machine but for short analysis sessions and
one CI run.

Steps
-----

=============================  =========  ==============================================
step                           wall time  result
=============================  =========  ==============================================
extraction of the router's     1 min
result
first round                    74 min     setup, transition and hold repaired (commit
                                          57fc3c8 order: setup first); 1,254 nets in the
                                          router's violations and the 56 nets of changed
                                          cells rerouted around held wires, 18 left
clock-tree edits               9.9 min    1 leaf split, 4 clock gates moved to earlier
                                          taps, 4 balance buffers removed, 5 gate-tree
                                          taps delayed by 1 buffer; 9 clock nets
                                          rerouted, 1 violation left
extraction                     0.9 min
second round                   9.8 min    hold -7.6 ps repaired; 2 transition buffers;
                                          router 0 violations
third round                    7.0 min    transition to 85% of the limit, then setup
                                          (commit d1dfaa9 order); router 0 violations
fourth round                   16.3 min   the 38 nets of the first round's 18 and the
                                          clock step's one violation rerouted: 3 left
fill and final report          5.2 min
=============================  =========  ==============================================

The router's passes in the first round, at 10 threads (route-08's at 14 in
brackets): 5,401 in 15.1 min (5,302 in 9.6), 1,336 in 15.5 (1,306), 889 in
7.5 (817), 125 in 6.4 (104), 54 in 2.6 (44), 34 and 34 in 0.8 each, and a
stubborn-tile pass to 18 in 20.0 min at a peak of 44.9 GB. The stubborn-tile
pass holds most of the memory even at 10 threads, so nothing large may run
beside it.

The closing stage's own figures (flow SDC, extracted parasitics, slow corner
for setup and transition):

==================================  ==========  ==========  ==========  ==========
figure                              before      first       second      third
                                                round       round       round
==================================  ==========  ==========  ==========  ==========
setup WNS                           +2.1 ps     +2.0 ps     -34.1 ps    +3.2 ps
hold WNS, slow / fast               23.4 / 6.0  23.5 / 5.9  11.6 / 3.0  11.6 / 3.0
pins over 150 ps (data nets)        70 (18)     43 (8)      7 (3)       0
worst transition                    215.9 ps    164.6 ps    169.6 ps    under 150
cells added / resized / moved       .           8 / 18 / 6  3 / 6 / 3   0 / 4 / 2
==================================  ==========  ==========  ==========  ==========

The clock-tree edits moved hold at the fast corner to -7.6 ps at one scan
link, which the second round repaired. The second round's transition repair
buffered a scan-enable net (net21552) at an estimated 130 ps, which came out
of routing at 170 ps, and setup had been repaired before the buffer went in:
19 scan-enable paths to the register-file clock gates lost 34 ps against the
flow SDC's 500 ps input budget. Sign-off's modes do not time these paths
(functional mode holds scan_en low, shift mode times it against the tester
clock), but the flow does. The stage was changed to repair transitions first,
to 85% of the limit, and setup after them, and the third round on the second
round's extraction cleared both. The first two rounds of this run used the
old order, and the committed stage runs the new order in all three rounds,
which this run did not do.

Sign-off of the third round
---------------------------

A sign-off run on the third round's final database (8 jobs, 26 minutes) gave
SIGNOFF FAIL with 23 groups passing. Slack, electrical and clocks met every
limit (the last two failed only on their pending rows, which no longer
applied). Routing, DRC and LVS stayed open:

=========================================  ==============  ==============
sign-off figure                            route-08        route-09, third
                                                           round
=========================================  ==============  ==============
router-rule violations                     21,249          925
  minimum area, M2 to M6                   15,365          0
  corner spacing, M2 to M6                 5,858           775
  end-of-line rules, M2 to M5              8               130
  metal spacing                            1               2
  shorts                                   17              18
deck errors judged                         16,021          198
  V1.M2.EN.2                               14,954          0
=========================================  ==============  ==============

The deck ran on 46 of the die's 228 windows in both runs. The 198 errors are
corner spacing on M2 (53) and M3 (133) and M4 spacing (12).

The router's report of the first round named 17 M2 shorts and one M3 spacing
violation, and sign-off found the same shorts. The second and third rounds
reported no violation, because the router counts only the tiles that it
works, and those shorts lay outside them. The stage was changed so that each
later round reroutes the nets of every earlier step's violations (commit
ddcbb75), and the fourth round did that on this run: 38 nets, 3 violations
left after 8 passes.

Of the 925 router-rule violations, 895 involve one of the 1,259 nets that
the first round rerouted around held wires (2% of the nets), and the other
60,600 nets carry 30. The router treats the held wires as special wires, and
it appears not to enforce the corner-spacing and end-of-line rules between a
routed net and such a wire. This has not been traced inside the router.

A detailed_route on the routed database without held wires, with the wires
of the 36 nets of the first round's shorts removed, was tried at 4 threads:
its first pass had not reached a tenth of the tiles after 7 minutes, where
the held-wire reroute of 1,254 nets reached it in one minute at 10 threads,
so the router takes up every routed net again. It was stopped.

Sign-off of the final database
------------------------------

The fourth round's final database was signed off with `signoff run
signoff/scp.toml --record` (8 jobs, 25.8 minutes): SIGNOFF FAIL, with 23
groups passing, routing, DRC and LVS open, and electrical and clocks failing
only on pending rows that no longer applied (since removed).

=============================================  ==================  ==================
figure                                         route-08            route-09
=============================================  ==================  ==================
setup WNS, func, slow / typical / fast         +1.9 ps / . / .     +3.2 / +178.1 /
                                                                   +260.5 ps
setup WNS, shift, slow                         +777.9 ps           +776.9 ps
setup TNS, slow corner                         0                   0
hold WNS, fast / slow, both modes              +5.9 / +23.5 ps     +3.0 / +11.6 ps
worst data-net transition (limit 150 ps)       164.6 ps, 43 over   148.4 ps, none over
worst register clock-pin slew, typical         68.7 ps, 2 over     54.3 ps, none over
(limit 60 ps)
clock skew and insertion, slow (own check)     60.5 / 320.8 ps     54.8 / 319.5 ps
clock skew and insertion, fast (own check)     45.2 / 197.6 ps     46.8 / 201.2 ps
port-register skew, slow, core_clk (limit      .                   16.6 ps
55.6 ps)
router-rule violations                         21,249              925
deck errors (46 of 228 windows)                16,021              205
LVS shorts                                     17                  3
IR drop VDD / VSS (limit 3%)                   2.90% / 2.63%       2.90% / 2.63%
power, workload, typical corner                66.6 mW             66.6 mW
hold buffers (own check)                       630, 0.76%          631, 0.76%
SLVT share of cells (own check)                7.46%               7.46%
utilization                                    60.53%              60.53%
=============================================  ==================  ==================

The project's own checks passed except the clock tree: scan shift over the
16 chains, reset, SLVT share, hold-buffer share and utilization. The clock
tree misses its plan targets after the third attempt: the edits took the
slow corner's skew from 60.5 to 54.8 ps and the insertion from 320.8 to
319.5 ps, and left the fast corner at 46.8 ps. The estimate before routing
had predicted 48.0 and 312.5 ps.
