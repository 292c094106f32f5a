signoff-02: make signoff from an empty build/, A0 and B0
==========================================================

``make signoff NUM_CORES=8`` on 2026-12-22, started 11:42 UTC, ended 13:40
UTC (1 h 58 min), in a clean clone of commit 7ab3968 under /var/cache with an
empty build folder. The clone carried these edits, which are the content of
commits b6455d1, b024d47 and the commit that records this run (only
comments differ):

- ``PLACE_DENSITY = 0.56`` in flow/config.mk, for 0.62 (density-01), and
  ``route_threads ?= 14`` in the Makefile, for 12, both from the start;
- flow/eco_procs.tcl and eco/b0.tcl of b6455d1 (a net that the transition
  repair makes with more than 12 loads has them split among buffers near
  them; B0's second round runs only for a transition or hold miss), copied
  in during synthesis, before route-prep, the first stage that names the
  file;
- scripts/own_checks.sh and scripts/own_misses.txt of b024d47 (listed
  misses), copied in before the own checks ran.

The top-level recipe of make signoff was the one of 7ab3968, which makes
A0's release run only after both verdicts; b024d47 makes it as soon as A0's
sign-off run passes. No other stage differs. OpenROAD 26Q2; flow steps at 8
threads, the router at 14, the B0 ECO at 9; nothing else ran on the machine
but an own-check test and a trial of the load split (2 threads each, during
the global route and route-prep).

Stage wall times (build/signoff/times.txt)
------------------------------------------

==========================  ============  ================================
part                        wall time     note
==========================  ============  ================================
synthesis                   3.7 min
floorplan                   1.2 min
placement                   6.2 min
clock tree                  2.6 min
global route                10.3 min
route-prep                  2.3 min       edits on the global route
detailed route              48.9 min      14 threads (2,934 s)
post-route round            1.9 min       no edit (below)
final stage                 2.8 min
A0 sign-off run             18.2 min      4 jobs, beside the B0 ECO
A0 own checks, views        3.9, 7.3 min  beside the B0 ECO
B0 ECO                      28.5 min      9 threads: two rounds, Vt session
B0 sign-off run             9.3 min       10 jobs
B0 own checks, views        4.3, 6.8 min  beside it
whole command               118 min
==========================  ============  ================================

Synthesis, which the placement density does not touch, took 3.7 minutes
against signoff-01's 8.4 (runs/signoff-01.rst, 14 threads), and the global
route 10.3 against 26.2: much of the gain over the earlier runs is this
machine's, so the router's time is not compared with route-12's (185.6 min
at 12 threads on another machine) as if it were the density's alone. Its
first pass left 17,029 violations against route-12's 18,613. The figures before the
detailed route equal density-01's to the last digit (placed WNS -24.7 ps,
global route wire length 595,730 um, route-prep setup +3.9 ps and hold
+12.0 ps), so the flow repeats at these thread counts.

Detailed route (``route``)
--------------------------

The stock ``detailed_route`` with no bound on its passes, 14 threads
(reports/router_passes.txt, scripts/router_passes.py):

====  ==============  ==========  =======  ========
pass  kind            violations  minutes  peak GB
====  ==============  ==========  =======  ========
0     optimization    17,029      10.6     22.0
1     optimization    2,059       16.0     24.7
2     optimization    1,289       12.0     25.0
3     optimization    25          6.2      25.0
4     guides tiles    4           1.8      25.0
5     guides tiles    4           0.0      25.0
6     stubborn tiles  0           1.2      25.0
====  ==============  ==========  =======  ========

47.8 minutes of passes; pass 0's largest kinds were M2 end-of-line keep-out
(5,412), M2 and M3 rechecks (3,062 and 2,086) and M3 spacing (788), as in
route-12 (5,631, 3,421, 2,398, 923). The machine's memory peaked at 31.4 GB
in use (at 13:07, the B0 ECO beside A0's sign-off run).

Post-route round: setup +3.0 ps (slow), hold +17.0 ps (slow) and +9.2 ps
(fast), no pin over 150 ps on the extracted parasitics; both rounds made no
edit.

A0 sign-off (``signoff run signoff/scp.toml --record``)
-------------------------------------------------------

**SIGNOFF PASS scp: 27 passed; not applicable: lock (no locked limits beside
this clone), frozen, antenna, rebuilt, levels, faults, record.**

=======================================  ===================================
figure                                   result
=======================================  ===================================
setup WNS, func: slow / typical / fast   +3.0 / +198.1 / +268.1 ps, TNS 0
setup WNS, shift: slow                   +753.6 ps
hold WNS, func: fast / typical / slow    +9.2 / +16.0 / +24.5 ps
hold WNS, shift: fast / typical / slow   +6.0 / +8.9 / +16.0 ps
worst data-net transition: slow /        146.9 / 133.0 / 131.7 ps (place19189/A)
typical / fast                           against 150 ps; no pin over
worst load capacitance                   10.5 fF against 23.0 fF
register clock-pin slew, typical         51.2 ps against 60 ps
port registers around the mean arrival   38.1 ps (func and shift, slow) against
                                         55.6 ps
routing                                  0 rule violations, 0 shorts, 0 opens
DRC deck                                 0 markers judged (258 rules on 46 of
                                         228 windows); 25,296 markers in 16
                                         stock rules not judged by it
LVS                                      0 shorts, 0 opens
static IR drop                           VDD 2.88%, VSS 2.61% at 66.7 mW
cells, cell area, utilization            61,904 placed cells, 8,545.0 um2,
                                         60.86%
=======================================  ===================================

Own checks on A0 (scripts/own_checks.sh): 9 passed, 0 failed, 2 listed
misses. SLVT 7.67% of cells, hold buffers 762 (0.91% of cell area),
utilization 60.86%, transition at 150 ps: worst 146.9 ps slow, 131.7 ps
fast. The clock tree's plan targets stay missed (listed): core_clk
insertion 337.8 ps and skew 59.6 ps at the slow corner, 210.6 and 48.2 ps
at the fast (route-12: 308.0 and 44.5 ps slow).

B0 ECO (eco/b0.tcl, eco/b0_vt.tcl)
----------------------------------

Round 1 (12 min): A0's 663 pins on 126 nets over 110 ps (worst 146.9 ps).
Seven output-port buffers moved beside their pins (43.0 to 53.1 um) and the
nets ahead of them buffered; 85 drivers resized; 53 nets left to the
repair of one net, of which 8 times the repair made a net with 26 to 43
loads, each split over 2 to 4 buffers near its loads (the change of
b6455d1); 157 cells added, 86 resized, 3 swapped, 51 moved; wires of 278
of 435 changed nets destroyed; the router's passes left 1,880, 41, 17 and
0 violations (10 min). Extracted: setup +6.9 ps, hold +4.2 ps fast, 24 pins
on 4 nets over 110 ps (worst 123.7 ps, place17283/A).

Round 2 (11 min): 2 drivers resized; net18178's repair made a net of 42
loads, split over 4 buffers; 7 cells added, 6 resized; router 9 min.
Extracted: setup +3.8 ps, hold +4.2 ps fast, no pin over 110 ps. The Vt
session found nothing to do.

B0 sign-off (``signoff run signoff/scp_b0.toml --record``)
---------------------------------------------------------

In make signoff: **SIGNOFF FAIL scp_b0: 27 passed; failed: electrical**, on
the stale pending row alone ("nothing fails under the pending row
scp_b0:electrical: remove the row"): electrical's 13 limits all passed. The
row was removed from signoff/pending and B0's sign-off run repeated on the
same build, in the same clone, at 14 jobs: see the result below.

**SIGNOFF PASS scp_b0: 28 passed; not applicable: lock, antenna, rebuilt,
levels, faults, record** (7.5 min at 14 jobs). Setup +3.8 / +197.0 / +268.7
ps (func slow / typical / fast), shift +753.0 ps; hold at 10 ps of
uncertainty func +4.2 / +11.0 / +19.1 ps and shift +1.9 / +3.1 / +11.6 ps
(fast / typical / slow); transition 109.9 / 104.2 / 106.6 ps against
110 ps, no pin over; clock-pin slew 51.2 ps; frozen 6 of 6; routing 0
violations, 0 shorts, 0 opens; deck 0 markers judged; LVS 0 shorts and
opens; 62,068 cells, 8,567.1 um2, 60.96%; sign-off counts 164 cells added,
94 resized, 52 moved.

Own checks on B0 (scripts/own_checks.sh --slew-limit 110): 10 passed, 0
failed, 2 listed misses (the clock tree: 337.5 / 59.0 ps slow, 210.3 /
47.6 ps fast). Cells added 0.26% and moved 0.08% of A0's (limits 3% and
2%), hold buffers 762 (0.91% of cell area), SLVT 7.68%, transition at
110 ps: worst 109.9 ps slow, 106.6 ps fast.

Release runs
------------

``signoff run --release`` of both configurations, side by side at 7 jobs
each, on this build (the project's checkout with build/ linked to it, its
files equal to the clone's, runs/signoff.csv from the two --record runs
and signoff/pending empty): **SIGNOFF PASS scp: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults** (785 s) and **SIGNOFF PASS
scp_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults** (807
s); lock and record were compared in both.

What is still short of the release bar: the make signoff itself gave B0
SIGNOFF FAIL on the stale pending row, so B0's verdict and both release
runs come from runs made after it on the same build, not from one
make signoff by itself.
