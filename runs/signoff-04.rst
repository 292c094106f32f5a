signoff-04: release 1.1, make signoff from an empty build/
===========================================================

``make signoff`` on 2026-12-23 in a clean clone of commit 0a35498 (under
/var/cache; ``git status`` clean before and after the run, build/ an empty
folder of the clone), started 05:15:23 UTC, ended 08:16:56 UTC: **3 h 1 min
33 s** (10,893 s) from the empty build to the last release verdict. No file
was edited during the run and none was copied in; the record file
runs/signoff.csv that the three ``--record`` runs wrote equals the
committed one byte for byte. OpenROAD 26Q2, signoff 1.6d. Thread counts as
the Makefile sets them for a release (``release_cores`` 8): flow steps at 8
threads, the router and the post-route round at 14, the B0 ECO at 9, the B1
stage at 4; A0's sign-off run at 4 jobs and its release run at 4, B0's and
B1's sign-off runs at 10, B0's and B1's release runs at 7 each, side by
side. CI of the
tag v1.0 (``.ci/run`` at NUM_CORES=4, 8.1 minutes) ran beside it from 05:16
to 05:24, during synthesis, floorplan and placement; nothing else ran after
that. Memory in use peaked at 38.7 GB (07:38: B0's sign-off run beside the
B1 stage); no swap was used.

It gave all six verdicts by itself:

- **SIGNOFF PASS scp: 28 passed** (A0's sign-off run, ``--record``; lock
  compared, 2 of 2);
- **SIGNOFF PASS scp: 29 passed** (A0's release run, ``--release``: lock 2
  of 2, record 20 of 20);
- **SIGNOFF PASS scp_b0: 29 passed** (B0's sign-off run, ``--record``);
- **SIGNOFF PASS scp_b0: 30 passed** (B0's release run: lock 2 of 2,
  record 20 of 20);
- **SIGNOFF PASS scp_b1: 29 passed** (B1's sign-off run, ``--record``);
- **SIGNOFF PASS scp_b1: 30 passed** (B1's release run: lock 2 of 2,
  record 20 of 20).

Not applicable in each: antenna (the kit has no antenna rules), rebuilt
(no rebuilt view), levels (no hardened block), faults (no fault listed),
record in the ``--record`` runs (written, not compared), and frozen for A0
(nothing frozen). Every own check and every view of the three revisions was
made: own checks A0 10 passed, B0 11 passed, B1 11 passed, 0 failed, 2
listed misses each (the clock tree at two corners); views of A0, B0 and B1
all built, their model check passed.

Wall times (build/signoff/times.txt, as written by the run)
-----------------------------------------------------------

::

  started 2026-12-23 05:15 at commit 0a35498, NUM_CORES=8, router 14, B0 9, B1 4 threads
  synth 192 s, exit 0
  floorplan 56 s, exit 0
  place 340 s, exit 0
  cts 170 s, exit 0
  grt 462 s, exit 0
  route-prep 139 s, exit 0
  route 3338 s, exit 0
  route-eco 685 s, exit 0
  final 198 s, exit 0
  own-a0 258 s, exit 0
  views-a0 486 s, exit 0
  signoff-a0 1366 s, exit 0
  b0 2097 s, exit 0
  own-b0 273 s, exit 0
  views-b0 484 s, exit 0
  release-a0 1311 s, exit 0
  signoff-b0 597 s, exit 0
  b1 1814 s, exit 0
  own-b1 251 s, exit 0
  views-b1 416 s, exit 0
  signoff-b1 600 s, exit 0
  release-b0 798 s, exit 0
  release-b1 799 s, exit 0

==========================  ============  =========================================
part                        wall time     note
==========================  ============  =========================================
synthesis                   3.2 min
floorplan                   0.9 min
placement                   5.7 min       with the spare-cell step
clock tree                  2.8 min
global route                7.7 min
route-prep                  2.3 min       edits on the global route
detailed route              55.6 min      14 threads
post-route round            11.4 min      one driver resized, rerouted (7 min)
final stage                 3.3 min       A0's database and GDS
A0 sign-off run             22.8 min      4 jobs, beside the B0 ECO
A0 own checks, views        4.3, 8.1 min  beside the B0 ECO
B0 ECO                      35.0 min      9 threads: round 1 15 min, round 2 14
                                          min, Vt session (no swap), final report
A0 release run              21.9 min      4 jobs, after A0's verdict, beside the
                                          B0 ECO's end, B0's own checks and
                                          views, and the B1 stage
B0 sign-off run             10.0 min      10 jobs, after A0's release run,
                                          beside the B1 stage
B0 own checks, views        4.6, 8.1 min  beside A0's release run and the B1
                                          stage
B1 synthesis and stage      30.2 min      4 threads: B1's sources and synthesis
                                          2.2 min, the stage 28.0 min (of it the
                                          session 24 min, detailed route 22 min)
B1 own checks, views        4.2, 6.9 min  beside B1's sign-off run
B1 sign-off run             10.0 min      10 jobs
B0 and B1 release runs      13.3 min      7 jobs each, side by side, after
                                          every verdict
whole command               181.6 min
==========================  ============  =========================================

The order keeps the record file from being read while another run writes
it: A0's record run, then A0's release run beside the ECOs, B0's record run,
B1's record run once B0's has ended, then both release runs.

The flow repeats spares-01 (runs/spares-01.rst), which ran the same stages
from placement on at the same thread counts: the placed WNS (-27.3 ps), the
router's violations at each pass, the post-route round's one resize, and
every sign-off figure of A0 and B0 are the same to the last digit. B1
repeats b1-02's figures (runs/b1-02.rst) with the committed stage script,
which here ran to its end on B0 for the first time.

Detailed route (reports/router_passes.txt)
------------------------------------------

====  ==============  ==========  =======  ========
pass  kind            violations  minutes  peak GB
====  ==============  ==========  =======  ========
0     optimization    17,067      11.8     21.9
1     optimization    2,152       19.5     25.5
2     optimization    1,116       15.2     25.5
3     optimization    24          7.0      25.5
4     guides tiles    3           0.5      25.5
5     guides tiles    2           0.0      25.5
6     guides tiles    2           0.0      25.5
7     stubborn tiles  0           0.3      25.5
====  ==============  ==========  =======  ========

54.3 minutes of passes. The post-route round found one net at 154.8 ps
(2 pins over 150 ps), resized its driver and rerouted it: setup +7.6 ps,
hold +9.8 ps fast, no pin over 150 ps after it.

Spare cells
-----------

::

  spares: (141.1, 1.1) is 31.6 um from the nearest island, one added
  spares: 44 islands, 1496 cells, 157.8 um2, 1.97% of 8030.0 um2 of standard cells,
    farthest point 19.7 um from an island (east strip 25.4 um)
  PASS spare_check: 1496 of 1496 spare cells in 44 islands, 0 used, 157.8 um2, 1.82% of 8691.1 um2 of standard cells (taps, fill and decap aside)   [A0]
  PASS spare_check: 1496 of 1496 spare cells in 44 islands, 0 used, 157.8 um2, 1.81% of 8711.8 um2 of standard cells (taps, fill and decap aside)   [B0]
  PASS spare_check: 1496 of 1496 spare cells in 44 islands, 15 used, 157.8 um2, 1.81% of 8711.8 um2 of standard cells (taps, fill and decap aside)  [B1]

By master, for the 44 islands: NAND2x1 176, NOR2x1 176, INVx2 176, AOI21x1
88, OAI21x1 88, AOI22x1 88, AO22x1 88, BUFx2 88, BUFx4f 88, HB2xp67 88,
HB4xp67 88, SDFHx1 88, TIELOx1 132, TIEHIx1 44, all LVT; grid of 20 um
pitch at an offset of 10 um (doc/plan.rst, section Spare cells). The scan
order step put 8,335 flops in the chains and left the 88 spare flops out.

A0 (``signoff run signoff/scp.toml --record``)
----------------------------------------------

=======================================  ===================================
figure                                   result
=======================================  ===================================
verdict                                  SIGNOFF PASS scp, 28 passed
setup WNS, func: slow / typical / fast   +7.6 / +179.1 / +253.7 ps, TNS 0
setup WNS, shift: slow                   +753.6 ps
hold WNS, func: fast / typical / slow    +9.8 / +15.6 / +19.1 ps
hold WNS, shift: fast / typical / slow   +9.8 / +15.6 / +19.1 ps
worst data-net transition: slow /        141.4 (_080243_/A2) / 124.4 /
typical / fast                           126.5 ps against 150 ps; no pin over
register clock-pin slew, typical         42.5 ps against 60 ps
port registers around the mean arrival   33.3 ps (core_clk, slow) against
                                         55.6 ps
routing                                  0 rule violations, 0 shorts, 0 of
                                         62,586 signal nets open
DRC deck                                 0 markers judged (258 rules on 46
                                         of 228 windows); 25,348 markers in
                                         17 stock rules not judged by it
LVS                                      0 shorts, 0 of 62,588 nets open
static IR drop                           VDD 2.88%, VSS 2.61% at 66.9 mW
cells, cell area, utilization            63,345 placed cells, 8,691.1 um2,
                                         61.54% (spares included)
release run                              SIGNOFF PASS scp, 29 passed (lock
                                         2 of 2, record 20 of 20)
=======================================  ===================================

Own checks on A0: 10 passed, 0 failed, 2 listed misses. Spares apart: 61,849
cells, 8,533.3 um2, utilization 60.81% (61.54% with the spares); SLVT 7.65%
of cells; hold buffers 694 (0.83% of cell area); 0 of 212,675 data pins over
150 ps; scan shift through 16 chains of 8,335 flops; reset check passed;
spare check 1,496 of 1,496. Listed miss: the core_clk tree's insertion
332.0 ps and skew 64.4 ps at the slow corner, 205.0 and 49.0 ps at the
fast, against the plan's 300 and 30 ps.

B0 (``make b0``, then ``signoff run signoff/scp_b0.toml --record``)
-------------------------------------------------------------------

Round 1 (15 min, router 12 min): 635 pins on 121 nets over 110 ps, worst
141.4 ps; 161 cells added, 82 resized, 1 swapped, 44 moved; wires of 270 of
431 changed nets destroyed; extracted after it: setup +2.0 ps, hold +4.9 ps
fast, 55 pins on 11 nets over 110 ps (worst 129.0 ps). Round 2 (14 min,
router 11 min): 15 added, 6 resized, 2 swapped, 4 moved; setup +8.1 ps,
hold +4.9 ps fast, no pin over 110 ps. The Vt session found nothing to do.

=======================================  ===================================
figure                                   result
=======================================  ===================================
verdict                                  SIGNOFF PASS scp_b0, 29 passed
setup WNS, func: slow / typical / fast   +8.1 / +179.6 / +254.1 ps, TNS 0
setup WNS, shift: slow                   +758.5 ps
hold WNS at 10 ps of uncertainty, func:  +4.9 / +10.7 / +14.2 ps
fast / typical / slow
hold WNS, shift: fast / typical / slow   +4.9 / +10.7 / +14.2 ps
worst data-net transition: slow /        109.9 (_067861_/B2) / 103.6 /
typical / fast                           108.1 ps (place22163/A) against
                                         110 ps; no pin over
register clock-pin slew, typical         42.9 ps
frozen                                   6 of 6 (ports, pins, pin order,
                                         outline, clock tree, logic)
cells added, resized, moved (sign-off)   176, 89, 48; 487 nets rerouted
routing, DRC deck, LVS                   0 rule violations, 0 shorts, 0 of
                                         62,762 nets open; 0 markers judged
                                         (25,298 stock markers); LVS 0
                                         shorts, 0 opens
static IR drop                           VDD 2.88%, VSS 2.61% at 66.9 mW
cells, cell area, utilization            63,521 placed cells, 8,711.8 um2,
                                         61.64% (spares included)
release run                              SIGNOFF PASS scp_b0, 30 passed
                                         (lock 2 of 2, record 20 of 20)
=======================================  ===================================

Own checks on B0 (``--slew-limit 110``, B0's constraints): 11 passed, 0
failed, 2 listed misses. Cells added 0.28% and moved 0.08% of A0's (limits
3% and 2%), 1,496 spares unchanged (the ECO count: 0 spares added, moved,
resized or removed), hold buffers 0.83% of cell area, SLVT 7.66%, 0 of
213,027 data pins over 110 ps, 1 endpoint under 5 ps of hold slack (4.9
ps, timed with B0's 10 ps of uncertainty); the clock tree 331.5 / 63.9 ps
slow and 204.8 / 48.7 ps fast, listed.

B1 (``make b1-synth b1``, then ``signoff run signoff/scp_b1.toml --record``)
----------------------------------------------------------------------------

From the stage's log (build/flow/logs/asap7/scp/b1/b1.log)::

  b1: join _054626_, driven by _103001_ (OR5x1_ASAP7_75t_SL), carries bad_transfer
  b1: the rewired decode gives the expected value in all 4119 cases
  b1: 15 spares used: NOR2x1_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2
      AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 2
  b1: 30 nets changed, 15 of them had wires; 0 unrouted nets taken up
  eco: non-default rule taken off 498 nets that keep their wires
  eco: non-default rule given back to 498 nets
  b1: detailed route took 22 min
  b1: 30 nets routed again: 30 of the change, 0 without wires before, 0 after DRT-1231
  b1: took 24 min

All 15 spares are of island 0, beside the AHB slave, 2.11 to 6.21 um
(Manhattan, centre to centre) from the join's driver, as in b1-02. The
router's passes: 31, 4, 4 and 0 violations (22 min, peak 21.6 GB). No timing
repair was needed.

=======================================  ===================================
figure                                   result
=======================================  ===================================
verdict                                  SIGNOFF PASS scp_b1, 29 passed
setup WNS, func: slow / typical / fast   +8.1 / +179.6 / +253.2 ps, TNS 0
setup WNS, shift: slow                   +758.6 ps
hold WNS at 10 ps of uncertainty, func:  +4.9 / +10.7 / +14.2 ps
fast / typical / slow
hold WNS, shift: fast / typical / slow   +4.9 / +10.7 / +14.2 ps
worst data-net transition: slow /        109.9 (_067861_/B2) / 103.6 /
typical / fast                           108.1 ps against 110 ps; no pin
                                         over
register clock-pin slew, typical         43.4 ps
frozen, from B0's final database         6 of 6 (ports, pins, pin order,
                                         outline, clock tree, base layers)
cells added, removed, resized, moved     0, 0, 0, 0; 33 nets rerouted
equiv, against B1's synthesis            224 of 224 outputs, 8,335 of 8,335
                                         registers (57,337 cells
                                         synthesized)
rtl, against B1's RTL                    224 of 224 outputs, 8,365 of 8,365
                                         registers
bench                                    11 runs pass, the readonly run
                                         among them; 1 bundle and 1 vector
                                         instruction a cycle
routing, DRC deck, LVS                   0 rule violations, 0 shorts, 0 of
                                         62,777 nets open; 0 markers judged
                                         (25,314 stock markers); LVS 0
                                         shorts, 0 opens
static IR drop                           VDD 2.88%, VSS 2.61% at 66.9 mW
release run                              SIGNOFF PASS scp_b1, 30 passed
                                         (lock 2 of 2, record 20 of 20)
=======================================  ===================================

Own checks on B1 (``--slew-limit 110``, B0's constraints, ``--used``): 11
passed, 0 failed, 2 listed misses. Spare check 1,496 of 1,496 with 15 used,
ECO count against B0 0.00% added and 0.00% moved, 0 of 213,080 data pins
over 110 ps (worst 109.9 ps slow, 108.1 ps fast); the clock tree as B0's
(331.5 / 63.9 ps slow), listed.

The layout picture doc/images/layout.png is drawn by scripts/layout_image.py
from B1's final database of this run.
