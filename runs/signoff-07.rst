signoff-07: B1's transition repair, and B1 of the mended RTL signed off
======================================================================

Signoff-06 signed off A0 and B0 of the mended RTL, and B1 failed
electrical: the eight pins of net ``_008147_``, which B1 does not change,
read 111.3 ps at the slow corner against 110 ps. Signoff-07 finds the
cause, adds a transition repair in metal alone to the B1 stage, makes B1
again on signoff-06's B0 database at commit d9d7735, and runs B1's
sign-off, own checks, views and release run. A0's and B0's databases,
sign-off, own-check, view and release runs are signoff-06's and were not
made again.

Cause
-----

Read from sign-off's extraction of signoff-06's B0 and B1
(parasitics/SS.spef of each sign-off run, the same file at every corner):

* ``_008147_`` runs from the flop u_ahb.u_core_reset_sync.sync_out (QN of
  an SDFHx1) to seven loads, six of them within 5 um of the flop and one
  (scan_repeater_262) 14 um west. Its pins are the same in B0 and B1.
* Its total capacitance rose from 4.24 fF in B0 to 4.52 fF in B1: the
  coupling part from 2.69 to 3.09 fF, the grounded part fell from 1.56 to
  1.43 fF. In B1, net452 and net454, the input buffers' nets of
  ``ahb_haddr[11]`` and ``ahb_haddr[2]``, which B1's decode reads and
  reroutes through spare island 0 beside the flop, couple to it (net452
  0.23 fF on one segment alone); in B0 neither coupled to it. Signoff-06's
  B1 extraction was overwritten by this run's, so the rest of the change
  was not broken down further.
* B0 leaves many data pins just under the limit, since its repair works
  to the limit: its worst is 109.9 ps at place21303/A, and signoff-06's B1
  read 41 pins above 109 ps at the slow corner. A reroute beside any of them can lift it over.
* The flow's final report's extraction (6_final.spef) gives sign-off's
  figure: on signoff-06's B1 it read 111.296 ps at scan_repeater_262/A,
  sign-off 0.1113 ns.

Mend
----

eco/b1_slew.tcl (commit d9d7735), run by ``make b1`` after the change and
the final report: each round reads the final report's extraction of the
stage's database with B0's constraints, and gives each data net with a pin
over the limit a free spare buffer near the net's centre (BUFx4f before
BUFx2, within 40 um), whose output takes the loads that lie no farther
from it than from the driver. The changed nets are routed again in the
same incremental flow as the change (global_route -start_incremental, the
wires of the changed nets destroyed, -end_incremental, the stock
detailed_route), the database is written as the fill stage again, and the
final report extracts it for the next round. A round with no miss writes
nothing and ends the loop. Two repair rounds are allowed; the third round
only checks, and a miss there, a miss on a clock net or no spare within
reach stops the stage. Plan, section *Metal-only change, B1*.

The round's check was seen to fail on a bad input: on signoff-06's B1
(a copy of that stage's results, run by hand with the stage's command at
4 threads) round 1 listed the eight pins of ``_008147_`` at 111.3 ps and
repaired them; round 2 on the result found no pin over 110 ps (worst
109.9 ps) and made no edit. That copy's final DEF equals the stage's
below byte for byte.

One line of the round's log gives a figure that is not what it seems to
say: ``b1: _008147_ (73.3 ps): spare ...`` prints the net's transition
after the loads have moved, when the moved net has no parasitics yet, and
not the 111.3 ps that made the round act. The script is left as it ran.

Stages
------

* A first ``make -o final b1-synth b1 NUM_CORES=4`` in this checkout,
  started at 05:48 UTC, made B1's synthesis again (the same netlist as
  signoff-06's) and then began B0 again at 4 threads, because make judges
  B0 by file dates and this checkout's files are newer than its build.
  It was stopped at 06:41, before it wrote build/b0/: B0's database and its
  sign-off runs stay signoff-06's (files of 03:49 UTC). The B0 variant's
  work folder under build/flow/ was partly overwritten and is not read by
  any later step.
* ``make -o final -o build/b0/scp_b0.odb -o build/b0/scp_b0.sdc -o
  build/b0/scp_b0.spef b1 NUM_CORES=4`` from 06:42 to 07:59 UTC (77.1 min,
  beside a second run that was stopped, below):

  ==================  ===========  =========================================
  step                wall time    result
  ==================  ===========  =========================================
  change (b1.tcl)     38 min       join net19877 (place19878, "same"); 15
                                   spares of islands 34, 0 and 32; 4,119 of
                                   4,119 cases of the decode check; 34 nets
                                   changed (19 had wires); router 64, 3, 0
                                   violations (36 min)
  final report        about 4 min  extraction
  transition round 1  27 min       8 pins over 110 ps on 1 data net, worst
                                   111.3 ps (``_008147_``); spare
                                   spare_i00_bufx4f_0 (BUFx4f) at (119.56,
                                   115.69) um, 0.6 um from the net's centre,
                                   takes 6 of 7 loads (all but
                                   scan_repeater_262) on net b1_slew_1_0;
                                   3 nets changed; router 6, 0 violations;
                                   setup +5.1 ps, hold +13.6 / +5.0 ps
                                   (slow / fast) before it
  final report        about 4 min  extraction
  transition round 2  about 2 min  0 pins over 110 ps (worst 109.9 ps), no
                                   edit; setup +5.1 ps, hold +13.6 / +5.0 ps
  GDS                 about 2 min  B1's database, GDS, netlist, SPEF
  ==================  ===========  =========================================

The stage's figures before round 1 equal signoff-06's B1 (the same join,
spares, nets and router passes), as the router's thread count is the same.

A stopped run
-------------

At 05:49 UTC a ``make signoff`` from an empty build/ on a clean clone of
d9d7735 was started (NUM_CORES=8, router 14), to make release 1.2 from one
run. Its stages to route-prep took 48.3 min (synthesis 310 s, floorplan 94,
placement 586, clock tree 276, global route 1,398, route-prep 231 s). Its
detailed router was killed by the kernel for lack of memory after 58.0 min
at its third pass, since the B1 stage above ran beside it on the
machine's 47 GB. The killed process held about 26.5 GB, the B1 session about 21 GB. It was not run again: with B1's added round
it would have ended after the session's time for landing. A0 and B0 of
this release are therefore signoff-06's stages, made in this checkout and
taken by ``make signoff-resume`` by their stamps, and no ``make signoff``
from an empty build/ has been run on the mended RTL. The detailed router
and the B1 stage are not to be run side by side on this machine.

B1's sign-off run
-----------------

``signoff run signoff/scp_b1.toml --record --out build/signoff/scp_b1 -j
10`` (10.9 min, beside B1's own checks and views): **SIGNOFF PASS scp_b1:
29 passed**; not applicable: antenna, rebuilt, levels, faults, record (18
figures written to runs/signoff.csv, which equal the file's rows before
the run).

==========================================  ===============================
figure (sign-off, report.json)              signoff-07 B1 (signoff-06 B1)
==========================================  ===============================
setup, func, slow / typical / fast          +5.1 / +191.3 / +272.7 ps
                                            (the same)
setup, shift, slow                          +755.3 ps
hold at 10 ps, func and shift, fast /       +5.0 / +10.3 / +13.6 ps
typical / slow                              (the same)
transition, slow / typical / fast           109.9 / 104.4 / 107.3 ps, 0 over
                                            110 (111.3 / 104.4 / 107.3, 8
                                            over at the slow corner)
register clock-pin slew, typical            42.6 ps
port registers around the mean arrival      25.5 ps (func, core_clk, slow),
                                            limit 55.6
frozen against B0                           6 of 6 kept: ports, pins, pin
                                            order, outline, clock tree,
                                            base layers
equivalence                                 224 of 224 outputs, 8,384
                                            registers against B1's
                                            synthesis
routing, DRC, LVS                           0 router violations, 0 shorts, 0
                                            of 64,128 signal nets open; 0
                                            deck markers judged; LVS 0
                                            shorts, 0 of 64,130 nets open
IR drop, VDD / VSS                          2.85% / 2.59%
power on the workload                       67.3 mW
bench                                       1 bundle and 1 vector
                                            instruction a cycle
==========================================  ===============================

B1's own checks
---------------

``scripts/own_checks.sh --db build/b1/scp_b1.odb --spef
build/b1/scp_b1.spef --work build/own/b1 --eco-base build/b0/scp_b0.odb
--slew-limit 110 --sdc-extra constraints/b0.sdc --used
build/b1/spares_used.txt`` (5.7 min): 12 passed, 0 failed, 2 listed misses.

::

  PASS scan_shift: 8382 flops in 16 chains of 105 to 552, 97 to 544 bits checked a chain, spare scan flops counted apart: 88, no mismatch
  PASS reset_check: 0 unknown of 135 core_clk and 58 hclk samples, ID read 0x53430103 response 0
  PASS slvt_share: 4780 of 63365 cells SLVT (7.54%, limit 28%), 6.68% of cell area; spare cells: 1496, area 157.8 um2, counted apart
  PASS hold_buffer_share: 896 hold buffers (810 of them HB cells), 88.9 of 8752.6 um2 of cell area (1.02%, limit 8%); spare cells: 1496, area 157.8 um2, counted apart
  PASS utilization: 8855.6 um2 of cells and 4340.5 um2 of macros in 21341.6 um2 of core (61.83%, limit 75%); spare cells: 1496, area 157.8 um2, counted apart
  PASS spare_check: 1496 of 1496 spare cells in 44 islands, 16 used, 157.8 um2, 1.77% of 8910.4 um2 of standard cells (taps, fill and decap aside)
  PASS eco_count: 0.00% added, 0.00% moved, hold buffers 1.02% of cell area (limits 3%, 2%, 8%), 1496 spare cells unchanged
  FAIL clock_tree slow: core_clk 8277 sinks insertion max 329.6 mean 292.6 skew 55.9 ps, hclk 107 sinks insertion max 79.7 mean 77.4 skew 5.4 ps (limits 300 and 30 ps, func.sdc + b0.sdc, SPEF scp_b1.spef), spare flops on a clock counted apart: 0
  FAIL clock_tree fast: core_clk 8277 sinks insertion max 197.2 mean 172.0 skew 41.7 ps, hclk 107 sinks insertion max 46.9 mean 44.7 skew 4.8 ps (limits 300 and 30 ps, func.sdc + b0.sdc, SPEF scp_b1.spef), spare flops on a clock counted apart: 0
  PASS eco_figures slow: 0 of 62592 data nets over 110 ps of transition (worst 109.9 ps, func.sdc + b0.sdc, SPEF scp_b1.spef), spare tie nets counted apart: 132
  PASS eco_figures fast: 0 endpoints under 5 ps of hold slack (worst none ps, func.sdc + b0.sdc, SPEF scp_b1.spef), spare endpoints counted apart: 0
  PASS credit_path: 335.0 ps from vec_credit to u_vector_out.loads_waiting[2]$_SDFF_PN0_, the longest of 19 paths at the slow corner, budget 450 ps (func.sdc + b0.sdc, SPEF scp_b1.spef)
  PASS slew_check slow: 0 of 216555 data pins and ports over 110 ps of transition at the slow corner (worst 109.9 ps, func.sdc + b0.sdc, SPEF scp_b1.spef), spare tie pins counted apart: 2909
  PASS slew_check fast: 0 of 216555 data pins and ports over 110 ps of transition at the fast corner (worst 107.3 ps, func.sdc + b0.sdc, SPEF scp_b1.spef), spare tie pins counted apart: 2909

The two clock-tree lines are the listed misses of every revision.

Views
-----

``make views-b1 NUM_CORES=2`` with the same ``-o`` options (8.4 min): every
view of *Schwerin-SCP integration notes*, section *Hand-off views*, with
B0's constraints; the models' check passed. Their figures were not read
into the documents. A0's and B0's views are signoff-06's.

Release run
-----------

``signoff run signoff/scp_b1.toml --release --out
build/signoff/scp_b1-release -j 10``, the recipe's command, by hand after
B1's record run (11.0 min, alone): **SIGNOFF PASS scp_b1: 30 passed**
(lock 2 of 2, record 20 of 20); not applicable: antenna, rebuilt, levels,
faults.

With signoff-06's A0 record and release runs (SIGNOFF PASS scp, 28 and 29
passed) and B0's (SIGNOFF PASS scp_b0, 29 and 30 passed), every revision
of the mended RTL is signed off, and release 1.2 is made from these two
runs (doc/release.rst, section *Release 1.2*).
