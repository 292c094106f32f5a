signoff-01: make signoff from an empty build/
=============================================

``make signoff NUM_CORES=14`` on a clean clone of commit 08fea2d, with
build/ an empty folder, on 2026-12-21 from 11:04 UTC. It was the first run
of the whole command. CI of commit 08fea2d ran beside its synthesis,
floorplan and placement (8 threads, 19.4 minutes), which lengthened those
stages by about a fifth against the earlier runs.

The closing stage's first round was killed by the kernel for memory
(48 GB) in the router's eighth pass, a stubborn-tile pass, at 14 threads,
after the seventh pass had left 32 violations. Commit c20f66f stops the
closing stage's router after seven passes and adds ``make signoff-resume``,
which continues a stopped ``make signoff``: the clone was brought to
c20f66f, whose only change to a stage's inputs is flow/route_eco.tcl, and
``make signoff-resume NUM_CORES=14`` started at 14:43 UTC. Its stamps
restarted the closing stage alone: every earlier stage took 1 or 2
seconds. So the run is one ``make signoff`` of commit 08fea2d up to the
routed database and its continuation at commit c20f66f from the closing
stage on; the two commits differ only in that stage's router and the
Makefile's new target.

Stage times
-----------

From build/signoff/times.txt (wall time of each make call, at 14 threads):

=====================  ==========  =================================================
stage                  wall time   result
=====================  ==========  =================================================
synth                  8.4 min     (beside CI)
floorplan              2.4 min     (beside CI)
place                  12.7 min    (beside CI for its first half)
cts                    4.5 min     587 hold buffers
grt                    26.2 min    0 overflow on every layer; 630 hold buffers
route                  99.5 min    router: 18,344 after the first pass (36.9 min),
                                   2,207 after the second (59.7 min)
route-eco, killed      61.6 min    first round's router: 5,346, 1,340, 841, 104,
                                   58, 32, 32, then killed at 49 GB in the eighth
                                   pass (08fea2d)
route-eco              86.5 min    see below (c20f66f)
=====================  ==========  =================================================

The synthesis, placement, tree and routes repeat route-08's figures: 18,344
and 2,207 router violations, 587 and 630 hold buffers, and the same global
route congestion (M2 62.5%, M5 18.2%, M7 1.4% of capacity).

The closing stage at c20f66f, step by step:

=============================  =========  ==============================================
step                           wall time  result
=============================  =========  ==============================================
extraction of the router's     0.9 min
result
first round                    43.4 min   17 drivers resized and 3 buffers added for
                                          transition (worst 215.9 to 164.6 ps, 2 nets
                                          left); 1,254 nets of the router's violations
                                          and 48 nets of changed cells rerouted around
                                          held wires in 7 passes (5,346, 1,340, 841,
                                          104, 58, 32, 32; 38.4 min, peak 25.1 GB)
clock-tree edits               6.6 min    1 leaf split, 4 clock gates moved to earlier
                                          taps, 4 balance buffers removed, 5 taps
                                          delayed by 1 buffer; router 0 violations
extraction                     1.2 min
second round                   18.4 min   transition: 6 drivers resized, 2 buffers
                                          (worst 152.5 ps); hold at the fast corner
                                          -6.9 to +3.0 ps; setup +1.6 to -35.2 ps;
                                          router 361 to 3 in 7 passes
third round                    16.0 min   setup -35.2 to +3.2 ps (6 resized, 3 moved),
                                          no pin over the limit; router 285 to 1 in
                                          7 passes
=============================  =========  ==============================================

The flow's own figures after the third round (flow SDC, extracted
parasitics): setup +3.2 ps at the slow corner, hold +11.7 ps slow and +3.0
ps fast, no data-net pin over the transition limit, SLVT 4,575 of 60,886
cells (7.51%). The second round's setup loss is the one that route-09 also
met (-34.1 ps): a scan-enable net split by a transition buffer, whose paths
to the register-file clock gates the flow SDC times against its 500 ps input
budget; the third round repaired it.

A0's sign-off, own checks and views
-----------------------------------

After the final stage (7.5 minutes) the supply check of the final database
passed, and A0's sign-off run (``signoff run signoff/scp.toml --record``,
4 jobs, 50.6 minutes), its own checks (8.6 minutes) and its views (20.7
minutes at 1 thread) ran beside the B0 ECO (9 threads) from 16:17 UTC.

Sign-off gave SIGNOFF OPEN (not signed off): 24 groups pass, and routing,
DRC and LVS are open, each failing only on items that signoff/pending
lists. Its figures against route-09, the run of record before it, which
ran the same flow up to detailed routing and an earlier form of the closing
stage:

=============================================  ==================  ==================
figure                                         route-09            signoff-01
=============================================  ==================  ==================
setup WNS, func, slow / typical / fast         +3.2 / +178.1 /     +3.2 / +179.9 /
                                               +260.5 ps           +261.6 ps
setup WNS, shift, slow                         +776.9 ps           +777.0 ps
setup TNS, slow corner                         0                   0
hold WNS, both modes, fast / typical / slow    +3.0 / +7.6 /       +3.0 / +7.7 /
                                               +11.6 ps            +11.7 ps
worst data-net transition (limit 150 ps)       148.4 ps            148.0 ps (an SRAM
                                                                   data input, slow)
worst register clock-pin slew, typical         54.3 ps             54.2 ps
(limit 60 ps)
port-register skew, slow, core_clk (limit      16.6 ps             16.6 ps
55.6 ps)
clock skew and insertion, slow (own check)     54.8 / 319.5 ps     54.9 / 319.7 ps
clock skew and insertion, fast (own check)     46.8 / 201.2 ps     47.0 / 201.4 ps
router-rule violations                         925                 941
  corner spacing, M2 / M3 / M4                 787 in all          276 / 491 / 33
  end-of-line keep-out, M2 to M5               .                   114
  end-of-line spacing, M2 to M5                130 (both kinds)    23
  metal spacing, M4 and M5                     2                   3
  shorts                                       3                   1
deck errors judged (46 of 228 windows)         205                 212 (57 M2 and 141
                                                                   M3 corner spacing,
                                                                   14 M4 spacing)
LVS shorts                                     3                   1 (_042072_ to
                                                                   net18067, on M2)
IR drop VDD / VSS (limit 3%)                   2.90% / 2.63%       2.90% / 2.63%
power, workload, typical corner                66.6 mW             66.6 mW
hold buffers (own check)                       631, 0.76%          631, 0.76%
SLVT share of cells (own check)                7.46%               7.46%
utilization                                    60.53%              60.54%
=============================================  ==================  ==================

The own checks passed except the clock tree, as on route-09: scan shift
over the 16 chains, reset, SLVT share, hold-buffer share and utilization
pass, and the clock tree misses its plan targets of 30 ps skew and 300 ps
insertion at both corners. The figures for B0 on this database: 240 data
nets over 110 ps (worst 148.0 ps) and 2 hold endpoints under 5 ps (worst
+3.0 ps) at the fast corner. The views of A0 built.

The committed closing stage, which repairs transition before setup in
every round and reroutes the nets of every earlier step's violations in
each later round, gives the same timing as route-09 and leaves one short
where route-09 left three; the router-rule and deck counts grow by 16 and
7, in the same rules and on the nets that the stage rerouted around held
wires.

B0
--

The B0 ECO (``make b0`` at 9 threads, eco/b0.tcl and eco/b0_vt.tcl of
commit c20f66f, unchanged since b0-05) ran on this A0's final database
beside A0's sign-off run, in 92.6 minutes. The flow's figures (flow SDC at
10 ps of hold uncertainty, extracted parasitics, slow corner for setup and
transition):

==============  =========  ===========  ==========  =========  ==========  ==============
step            wall time  setup WNS    hold fast   pins over  worst       cells added /
                           (slow)                   110 ps     transition  resized / moved
==============  =========  ===========  ==========  =========  ==========  ==============
A0              .          +3.2 ps      -2.0 ps     907        148.9 ps    .
first round     45.3 min   -22.2 ps     +2.1 ps     44         138.7 ps    132 / 189 / 97
second round    19.1 min   +2.9 ps      +2.1 ps     6          115.7 ps    4 / 10 / 7
Vt session      8.8 min    +2.9 ps      +2.1 ps     0          .           4 swapped
third round     12.2 min   +5.6 ps      +2.1 ps     1          133.1 ps    0 / 1 / 0
second Vt       2.6 min    +5.6 ps      +2.1 ps     1          133.1 ps    0
session
final report    4.7 min
and GDS
==============  =========  ===========  ==========  =========  ==========  ==============

As in b0-05, the third round's setup repair brought one pin back over the
limit (133.1 ps here, 133.2 ps there), which the last Vt session could not
swap away.

B0's sign-off run (``signoff run signoff/scp_b0.toml --record``, 10 jobs,
21.4 minutes) ran beside its own checks (7.6 minutes) and views (16.9
minutes at 2 threads), and gave SIGNOFF OPEN (not signed off): 24 groups
pass, including slack, frozen and equivalence; electrical, routing, DRC and
LVS are open, each failing only on items that signoff/pending lists.

=============================================  ==================  ==================
figure                                         b0-05 (route-09)    signoff-01
=============================================  ==================  ==================
setup WNS, func, slow / typical / fast         +6.3 / +180.3 /     +5.6 / +182.2 /
                                               +262.7 ps           +263.0 ps
hold WNS at 10 ps, fast / typical / slow       +2.1 / +7.9 /       +2.1 / +7.3 /
                                               +13.3 ps            +13.1 ps
pins over 110 ps, slow corner                  2 (133.2 and        2 (wd_in[21] of an
                                               116.4 ps)           SRAM 133.1 ps,
                                                                   ahb_hrdata[10]
                                                                   116.4 ps)
register clock-pin slew, typical               52.7 ps             53.1 ps
router-rule violations                         1,160               1,160 (976 corner
                                                                   spacing, 176
                                                                   end-of-line, 6
                                                                   spacing, 2 shorts)
deck errors (46 of 228 windows)                247                 251
LVS shorts                                     4                   2 (A0's and one M4
                                                                   short of a clock
                                                                   leaf, net22947)
cells added / moved against A0 (own check)     0.23% / 0.17%       0.22% / 0.16%
hold buffers (own check)                       637, 0.76%          637, 0.76%
SLVT share of cells (own check)                7.54%               7.52%
IR drop VDD / VSS                              2.90% / 2.63%       2.90% / 2.63%
=============================================  ==================  ==================

B0's own checks passed except the clock tree (54.8 / 321.2 ps slow, 46.6 /
201.9 ps fast), and its views built. Since neither verdict is SIGNOFF PASS
and the clock tree's own check fails, ``make signoff`` made no release run
and wrote "release runs not made" to build/signoff/times.txt.

Whole command
-------------

From the first stage to the last line of times.txt, without the killed
closing stage: A0 through its final stage 4.1 hours, then A0's sign-off
run beside the B0 ECO 1.5 hours (the ECO being the longer), then B0's
sign-off run 21.4 minutes: 6.0 hours in all, against the 6 to 6.5 hours
that a release may take. The killed closing stage added 1.0 hour to this
run.
