signoff-03: release 1.0, make signoff from an empty build/
===========================================================

``make signoff NUM_CORES=8`` on 2026-12-22 in a clean checkout of commit
f27a748 (the project's checkout, ``git status`` clean, build/ a link to an
empty folder under /var/cache), started 17:33:47 UTC, ended 20:03:40 UTC:
**2 h 29 min 53 s** (8,993 s) from the empty build to B0's release verdict.
No file was edited during the run and none was copied in. OpenROAD 26Q2,
signoff 1.6d; flow steps at 8 threads, the router and the post-route round
at 14, the B0 ECO at 9; A0's sign-off and release runs at 4 jobs, B0's
sign-off run at 10, B0's release run at 8. Nothing else ran on the machine.
The machine's memory in use peaked at 31.7 GB (19:22, the B0 ECO beside
A0's release run).

It gave all four results by itself:

- **SIGNOFF PASS scp: 28 passed** (A0's sign-off run, ``--record``; lock
  compared, 2 of 2);
- **SIGNOFF PASS scp: 29 passed** (A0's release run, ``--release``: lock
  and record compared, record 20 of 20);
- **SIGNOFF PASS scp_b0: 29 passed** (B0's sign-off run, ``--record``);
- **SIGNOFF PASS scp_b0: 30 passed** (B0's release run, ``--release``:
  lock and record compared, record 20 of 20).

Every own check and every view of both revisions was made (own checks: A0
9 passed, B0 10 passed, 0 failed, 2 listed misses each). The record file
runs/signoff.csv that the two ``--record`` runs wrote equals the committed
one byte for byte.

Wall times (build/signoff/times.txt, as written by the run)
-----------------------------------------------------------

::

  started 2026-12-22 17:33 at commit f27a748
  synth 197 s, exit 0
  floorplan 62 s, exit 0
  place 350 s, exit 0
  cts 157 s, exit 0
  grt 623 s, exit 0
  route-prep 135 s, exit 0
  route 3271 s, exit 0
  route-eco 129 s, exit 0
  final 174 s, exit 0
  own-a0 275 s, exit 0
  views-a0 489 s, exit 0
  signoff-a0 1302 s, exit 0
  b0 1971 s, exit 0
  release-a0 1270 s, exit 0
  own-b0 334 s, exit 0
  views-b0 509 s, exit 0
  signoff-b0 640 s, exit 0
  release-b0 682 s, exit 0

==========================  ============  =========================================
part                        wall time     note
==========================  ============  =========================================
synthesis                   3.3 min
floorplan                   1.0 min
placement                   5.8 min
clock tree                  2.6 min
global route                10.4 min
route-prep                  2.3 min       edits on the global route
detailed route              54.5 min      14 threads
post-route round            2.2 min       no edit
final stage                 2.9 min       A0's database and GDS at 18:58:45
A0 sign-off run             21.7 min      4 jobs, beside the B0 ECO
A0 release run              21.2 min      4 jobs, after A0's verdict, beside the
                                          B0 ECO and B0's runs
A0 own checks, views        4.6, 8.2 min  beside the B0 ECO
B0 ECO                      32.9 min      9 threads: round 1 15 min, round 2 12
                                          min, Vt session (no swap), final report
B0 sign-off run             10.7 min      10 jobs
B0 own checks, views        5.6, 8.5 min  beside B0's sign-off run
B0 release run              11.4 min      8 jobs, after both verdicts
whole command               149.9 min
==========================  ============  =========================================

The flow repeats: every figure before the detailed route, the router's
violation counts at each pass, and every sign-off figure of both revisions
equal signoff-02's (runs/signoff-02.rst) to the last digit, and the layout
picture drawn from B0's database is the same file. Only the wall times
differ: the detailed route took 54.5 minutes against 48.9, and the parts
after A0's final stage ran with A0's release run beside them.

Detailed route (reports/router_passes.txt)
------------------------------------------

====  ==============  ==========  =======  ========
pass  kind            violations  minutes  peak GB
====  ==============  ==========  =======  ========
0     optimization    17,029      11.7     21.5
1     optimization    2,059       18.6     25.9
2     optimization    1,289       13.2     25.9
3     optimization    25          6.7      25.9
4     guides tiles    4           1.8      25.9
5     guides tiles    4           0.0      25.9
6     stubborn tiles  0           1.3      25.9
====  ==============  ==========  =======  ========

53.3 minutes of passes. The post-route round found setup +3.0 ps, hold
+9.2 ps at the fast corner and no pin over 150 ps, and made no edit.

A0 (``signoff run signoff/scp.toml --record``)
----------------------------------------------

=======================================  ===================================
figure                                   result
=======================================  ===================================
verdict                                  SIGNOFF PASS scp, 28 passed; not
                                         applicable: frozen, antenna,
                                         rebuilt, levels, faults, record
setup WNS, func: slow / typical / fast   +3.0 / +198.1 / +268.1 ps
setup WNS, shift: slow                   +753.6 ps
hold WNS, func: fast / typical / slow    +9.2 / +16.0 / +24.5 ps
hold WNS, shift: fast / typical / slow   +6.0 / +8.9 / +16.0 ps
worst data-net transition: slow /        146.9 / 133.0 / 131.7 ps
typical / fast                           (place19189/A) against 150 ps; no
                                         pin over
register clock-pin slew, typical         51.2 ps against 60 ps
port registers around the mean arrival   38.1 ps (slow) against 55.6 ps
routing                                  0 rule violations, 0 shorts, 0 of
                                         62,514 signal nets open
DRC deck                                 0 markers judged (258 rules);
                                         25,296 markers in 16 stock rules
                                         not judged by it
LVS                                      0 shorts, 0 opens
static IR drop                           VDD 2.88%, VSS 2.61% at 66.7 mW
cells, cell area, utilization            61,904 placed cells, 8,545.0 um2,
                                         60.86%
release run                              SIGNOFF PASS scp, 29 passed (lock
                                         2 of 2, record 20 of 20)
=======================================  ===================================

Own checks on A0: 9 passed, 0 failed, 2 listed misses. SLVT 7.67% of cells
(4,749 of 61,904), hold buffers 762 (0.91% of cell area), utilization
60.86%, 0 of 212,763 data pins over 150 ps (worst 146.9 ps slow, 131.7 ps
fast), scan shift through 16 chains and the reset check passed. Listed
miss, as before: the core_clk tree's insertion 337.8 ps and skew 59.6 ps
at the slow corner, 210.6 and 48.2 ps at the fast, against the plan's 300
and 30 ps.

B0 (the ECO, then ``signoff run signoff/scp_b0.toml --record``)
---------------------------------------------------------------

Round 1 (15 min, router 12 min): A0's 663 pins on 126 nets over 110 ps,
worst 146.9 ps; 157 cells added, 86 resized, 3 swapped, 51 moved; wires of
278 of 435 changed nets destroyed; extracted after it: setup +6.9 ps, hold
+4.2 ps fast, 24 pins on 4 nets over 110 ps (worst 123.7 ps). Round 2 (12
min, router 10 min): 7 added, 6 resized, 1 swapped, 1 moved; setup +3.8
ps, hold +4.2 ps fast, no pin over 110 ps. The Vt session found nothing to
do.

=======================================  ===================================
figure                                   result
=======================================  ===================================
verdict                                  SIGNOFF PASS scp_b0, 29 passed; not
                                         applicable: antenna, rebuilt,
                                         levels, faults, record
setup WNS, func: slow / typical / fast   +3.8 / +197.0 / +268.7 ps
setup WNS, shift: slow                   +753.0 ps
hold WNS at 10 ps of uncertainty, func:  +4.2 / +11.0 / +19.1 ps
fast / typical / slow
hold WNS, shift: fast / typical / slow   +1.9 / +3.1 / +11.6 ps
worst data-net transition: slow /        109.9 (place19118/A) / 104.2 /
typical / fast                           106.6 ps (_075959_/A) against 110
                                         ps; no pin over
register clock-pin slew, typical         51.2 ps
frozen                                   6 of 6
cells added, resized, moved (sign-off)   164, 94, 52
routing, DRC deck, LVS                   0 rule violations, 0 shorts, 0
                                         opens; 0 markers judged; LVS 0
                                         shorts, 0 opens
static IR drop                           VDD 2.88%, VSS 2.61% at 66.8 mW
cells, cell area, utilization            62,068 placed cells, 8,567.1 um2,
                                         60.96%
release run                              SIGNOFF PASS scp_b0, 30 passed
                                         (lock 2 of 2, record 20 of 20)
=======================================  ===================================

Own checks on B0 (``--slew-limit 110``): 10 passed, 0 failed, 2 listed
misses. Cells added 0.26% and moved 0.08% of A0's (limits 3% and 2%), hold
buffers 762 (0.91% of cell area, limit 8%), SLVT 7.68%, 0 of 213,091 data
pins over 110 ps (worst 109.9 ps slow, 106.6 ps fast); the clock tree as
A0's (337.5 / 59.0 ps slow, 210.3 / 47.6 ps fast), listed.

The own check's figure "endpoints under 5 ps of hold slack" (scripts/
eco_figures.tcl) times B0 with the func constraints of A0, not with B0's 10
ps of hold uncertainty, so its "0 endpoints" on B0 is not B0's hold; B0's
hold is sign-off's (+1.9 ps at its worst, above).
