route-11: closing edits before the detailed route, and the stock router to its end
====================================================================================

The closing edits move ahead of the detailed route, onto the global route,
and the stock detailed router runs to its end, so that no net is rerouted
around wires held as special wires (the plan's section on routing and
closure). The run continued signoff-01's build on 2026-12-21: its synthesis,
placement, tree and global route (commit 08fea2d, 5_1_grt.odb of signoff-01,
kept as 5_1_grt_base.odb) are unchanged, and the stages ``route-prep``
and ``route`` ran with the flow of commit 8af0fc1 (``make route``). The
build's flow/eco_procs.tcl was the one of c20f66f, without the procedures
that 8af0fc1 adds for B0, which no A0 stage calls. The post-route round
stopped on a script error, and the final stage ran by hand (below). OpenROAD 26Q2;
the router at 12 threads, the other steps at 14. A 24 GB swap file was on
as a guard against the router being killed for memory; the memory log
(every 30 s) shows whether it was used.

Edits on the global route (``route-prep``)
------------------------------------------

Figures on the global router's estimate, slow corner for setup:

=====================================  ==================  ==================
figure                                 before              after
=====================================  ==================  ==================
setup WNS / TNS, slow corner           -1.1 / -2.2 ps      +5.8 / 0 ps
hold WNS, slow / fast corner           -0.6 / -15.8 ps     +23.2 / +10.8 ps
pins over 150 ps (data nets)           37 (5), worst       1 (1): the port
                                       217.9 ps            ahb_hrdata[16],
                                                           203.7 ps
SLVT cells                             .                   4,621 of 61,181
                                                           (7.55%)
=====================================  ==================  ==================

The "before" figures are read after the clock-tree edits (first session,
flow/route_prep_clock.tcl), which split the two leaves whose register
clock pins were over 62 ps on the estimate (73.5 to 75.7 ps), moved four
late clock-gate subtrees to earlier taps, removed four balance buffers of a
fifth and delayed five early taps by one buffer: 3 cells added, 4 removed.
Those edits took fast-corner hold from +10.0 to -15.8 ps at two endpoints.
The repair session (flow/route_prep.tcl, 3 minutes) then ran
``repair_design`` at a 20% slew margin (155 nets over 120 ps: 245 buffers
in 133 nets, 25 cells resized), setup repair (12 buffers, 28 cells resized,
26 of them Vt swaps) and hold repair (45 hold buffers at a 12 ps margin):
302 cells added, 27 resized, 25 swapped, 7 moved in legalization. The
stage took 4.7 minutes in all.

The one pin left over 150 ps on the estimate is the output port
ahb_hrdata[16], whose port buffer (output770, a BUFx3 that the repair
sized to BUFx4) sits 35 um from its pin.

Detailed route (``route``)
--------------------------

The stock ``detailed_route`` with no bound on its passes (the flow's
``DETAILED_ROUTE_END_ITERATION`` unset), 12 threads, alone on the machine
but for a CI run (3 threads) during its third pass. From
reports/router_passes.txt, written by scripts/router_passes.py from the
router's log:

====  ==============  ==========  =======  ======================================
pass  kind            violations  minutes  largest rules and layers left
====  ==============  ==========  =======  ======================================
0     optimization    18,803      38.6     M2 end-of-line keep-out 5,664,
                                           re-checks 3,439 on M2 and 2,445 on M3,
                                           M3 spacing 861, M2 shorts 797
1     optimization    2,202       67.2     M2 end-of-line keep-out 801, M3
                                           spacing 330, M2 end-of-line 144
2     optimization    1,708       54.1     M2 end-of-line keep-out 618, M3
                                           spacing 258, M2 end-of-line 121
3     optimization    48          28.8     M2 end-of-line keep-out 15, M3
                                           spacing 5, M2 end-of-line 4
4     guides tiles    2           6.8      V5 cut spacing 1, M3 spacing 1
5     guides tiles    2           1.2      the same two
6     stubborn tiles  0           8.0      none
====  ==============  ==========  =======  ======================================

The passes took 204.7 minutes; the stage (``make route``) took 3.46 hours
(12,471 s) with pin access, the copy of the result and the pass table. The
router's own peak was 25.5 GB (pass 1 on), the process's 26.7 GB, so the
stubborn-tile pass fitted in the machine's 48 GB with room to spare at 12
threads; the swap file was never used. Signoff-01's bounded router at 14
threads had left 18,344 and 2,207 after the same first two passes.

Post-route round and sign-off of the routed database
----------------------------------------------------

The post-route round of commit 8af0fc1 (``make route-eco``) read the
extraction of the router's result: setup +8.0 ps at the slow corner, hold
+20.2 ps slow and +6.5 ps fast, and one pin over 150 ps, the output port
ahb_hrdata[16] at 203.6 ps (189.6 ps as the round read it then, from the
port object). Its transition repair then stopped with a Tcl error: a load
split found no input pin on a net whose only load is the port. The final
stage was therefore run by hand on the router's result as it was (the
stock steps 5_3_fillcell, 5_route, finish and gds: 6.2 minutes), and
sign-off ran on it (``signoff run signoff/scp.toml --record``, 10 jobs,
21 minutes):

=====================================  ==========================================
check                                  result
=====================================  ==========================================
routing                                0 router-rule violations, 0 shorts, 0 opens
                                       of 62,225 signal nets
drc                                    258 deck rules run, 0 markers
lvs                                    0 shorts, 0 opens of 62,227 nets
setup, func: slow / typical / fast     +8.0 / +179.1 / +261.0 ps; shift slow
                                       +777.9 ps
hold, func and shift: fast / typical   +8.5 / +14.5 / +20.2 ps
/ slow
electrical                             one pin over 150 ps at every corner: the
                                       port ahb_hrdata[16], 203.6 ps slow, 182.0
                                       typical, 171.4 fast
register clock-pin slew, typical       39.5 ps (signoff-01: 54.2 ps)
registers on port paths                26.3 ps from the mean arrival at most
static IR drop                         VDD 2.90%, VSS 2.63% at 66.6 mW
cells, utilization                     61,612 placed cells, 8,508.8 um2, 60.69%
=====================================  ==========================================

Verdict: SIGNOFF FAIL, 23 groups passed. Routing, drc and lvs failed only
because signoff/pending still held their rows ("nothing fails under the
pending row: remove the row"); electrical failed on the one port. So the
stock router run to its end cleared every routing, deck and LVS fault that
the reroutes around held wires had left (signoff-01: 941, 212 and 1).

Section 2 of the closure work, the shorts between two input pins of one
wide AO or OA cell: scripts/pin_shorts.py counts 1 on signoff-01 (the
OA33x2 _092320_, B1 on _042072_ against B2 on net18067, both accessed on the
same M2 track, the second net's M2 wire running over the first pin's via),
and 0 on route-11, whose sign-off lists no violation at all. The instance
and its nets are the same in both databases, so the short came from the
reroute around held wires, not from the master, its orientation or its
place; no padding, keep-out or library change was made.

The port: ahb_hrdata[16] is driven by its output buffer (output770), which
the placer put beside its logic, 35 um from the pin on the north edge, and
the far end of that wire is slow whatever the buffer's size (the flow had
sized it from BUFx3 to BUFx4). Commit 1a10205 moves such buffers beside
their pins in route-prep's first session, where the repair session then
buffers the long net ahead of them on the global route: on signoff-01's
global route that moved three buffers (ahb_hrdata[2], [10] and [16]) and
left no pin over 150 ps on the estimate (a trial of that stage alone,
4 minutes). The post-route round of 1a10205 does the same on a routed
database, with the net ahead of the moved buffer buffered by length.

What follows
------------

A post-route round of commit 1a10205 then ran on the router's result (by
hand, 12 threads, from 23:32 UTC): its port-buffer move took output770 35.1
um to the pin of ahb_hrdata[16], buffered the net ahead of it by length (2
buffers), and rerouted the changed nets with the stock router and every
other wire a regular wire. The router's first pass, over every tile,
took 45.7 minutes (peak 27.5 GB) and left 832 violations where the routed
database had none: 723 M2 and 98 M1 metal spacing, 7 shorts and 3 M2
end-of-line keep-out. Why one pass over an unchanged die makes them has not
been traced. The second pass, again over every tile, took 41.9 minutes
and left 820 (721 M2 and 98 M1 metal spacing, 1 on M3), so the round was
stopped at 01:04 UTC in its third pass: at that pace it would not have
reached the final stage and sign-off in time. The same round with the
router's ``-no_pin_access`` (keeping the access points of the routed
database) stopped at once in the router's guide processing, on an assertion
about pin access (GuideProcessor::coverPins), since the new cells have no
access point. Last, the stock router's first pass alone
(``-droute_end_iter 0``) ran on the routed database with no edit at all,
after an empty incremental global route: it left 820 violations in 45 minutes
(the round's first pass: 832, and 314 at half of the die in both). So the
violations come from the stock router's pass over a routed database, not
from the round's edits: in this OpenROAD, a post-route round or a B0 round
that reroutes with the stock router costs at least two passes over every
tile (about 45 and 40 minutes at 12 threads) and leaves hundreds of
spacing violations on M1 and M2 to the later passes. Of the trial's 820
(its report read by hand, then counted against the nets that carry a
non-default rule in the final DEF), 700 are spacing to the VDD or VSS
rails on M2 and 120 spacing to other wires on M1 and M2, and every one of
the 820 names one of the 556 clock nets that carry the tree's non-default
rule (double spacing: 36 nm on M1 to M3); sign-off's check and the router's
own last pass had found none on the same wires.

Cause of the reroute's violations
---------------------------------

The first of them in the report lies on clock_balance_net_18321862: the
router ended that net at a cell pin with a taper patch of default width
(an M2 rectangle at the via, marked TAPER in the DEF), whose edge stands
27 nm from the VDD rail on M2. That is legal under the kit's spacing
(18 nm) and short of the non-default rule's 36 nm, which a taper at a pin
is exempt from. Read back from the database in a new session, the patch
appears to count under the rule. A second trial (2026-12-22, OpenROAD
26Q2, 3 threads, beside the router of the next run) repeated the first
one, the stock router's first pass (``-droute_end_iter 0``) on route-11's
routed database with no edit, after taking the non-default rule off all
557 nets that carry one (``$net setNonDefaultRule NULL``): it found 0
violations, in 35 minutes at 3 threads (1 h 41 min of CPU time, against
7 h 52 min in the first trial at 12 threads), peak 19.3 GB. So the
stock router can reroute a routed database cleanly once the kept wires'
non-default rules are off, and a pass over the die then costs about a
quarter of the CPU time. flow/eco_ndr.tcl takes the rule off every net
that keeps its wire before the post-route round's and B0's
detailed_route, and gives it back after; the nets whose wires are
destroyed keep it and are routed under it.

Own checks (scripts/own_checks.sh of commit 1a10205 on the final
database): scan shift, reset, SLVT share (7.50% of cells), hold buffers
(675, 0.81% of cell area) and utilization (60.69%) pass; the clock tree
misses the plan's targets with 43.9 ps of skew and 307.4 ps of insertion
at the slow corner (38.0 and 192.0 ps fast), against signoff-01's 54.9 and
319.7 ps. The new transition check (scripts/slew_check.tcl, 150 ps) fails at both
corners on the same port as sign-off does: 203.6 ps slow and 171.4 ps fast,
1 of 212,119 data pins and ports. 7 checks passed, 4 failed (the clock tree
and the transition check, each at two corners).

Time. The stages after the global route took 4.7 minutes (edits), 3.46
hours (detailed route) and 6.2 minutes (final stage by hand). With
signoff-01's 55 minutes to the global route, A0 reaches its final database
in about 4.6 hours, and a whole ``make signoff`` with B0's reroutes (each a
pass of the stock router over every tile: a trial of B0's new first round on
signoff-01's A0 database at 2 threads had worked 10% of its first pass after
26 minutes, and was stopped) would take about 7 hours, over the 6.5 hours
that the release allows.

Where the router spends its time. Signoff-01's violations after the
router's second pass (2,207; route-11's 2,202 are of the same kind), per
10 um tile of the die, against each tile's cell area over its free area and
its signal pins over its free area. The table was read by a first form
of scripts/violation_tiles.py (the same tiles, bands and counts) on
signoff-01's global-route database and its router report
(reports/5_route_drc.rpt), which route-11's router overwrote afterwards
with its own, empty report, so it cannot be made again from this build:

================================  =====  ==================
tile                              tiles  violations a tile
================================  =====  ==================
cells under 40% of the free area  67     3.6
40 to 50%                         27     7.6
50 to 60%                         41     16.3
60 to 70%                         51     15.1
70 to 80%                         10     31.4
under 8 pins per um2              43     1.8
8 to 12                           42     6.1
12 to 15                          26     9.2
15 to 17                          65     16.1
17 to 19                          18     28.3
19 and more                       2      34.5
================================  =====  ==================

Half the violations lie in 36 of 196 tiles, whose most common cells are
AO21, XNOR2 and MAJ (adder logic) or OA211 and scan flops (register-file
selects), and M2 end-of-line keep-out is 828 of them
(5,664 of pass 0's 18,803 in route-11). The placer packs the logic to its
target density of 0.62 where the free area averages about 50%, so a lower
PLACE_DENSITY, which spreads the pin-dense tiles, is the next change to
judge at the router's first pass; it needs a new placement, tree and
routes.

What follows:

- A detailed route from route-prep of commit 1a10205 (output-port buffers
  moved to their pins), then the post-route round, final stage and
  sign-off.
- The placement density, judged at the router's first pass, to bring the
  detailed route under about 3 hours.
- B0 on a clean A0 database in the incremental flow (eco/b0.tcl of commit
  8af0fc1 and later), and ``make signoff`` from an empty build/.
