# Schwerin-SCP

Schwerin-SCP is the warp-uniform scalar coprocessor of one vector core of an
AI training accelerator. It takes 128-bit bundles on the west edge, runs each
bundle's scalar RV32IM instruction for one of three warp contexts, and sends the
bundle's vector instruction east with up to two scalar operands. Scalar loads go
through an 8 KB two-way write-through cache that refills from the core's local
SRAM on the south edge, stores drain through an eight-entry store buffer, and an
ordering unit releases each vector load once the stores ahead of it are
committed. Configuration, debug and 48-bit counters sit behind an AHB-Lite port
on the north edge. The block is implemented flat in ASAP7 at 900 MHz with
OpenROAD-flow-scripts, with ten SRAM macros and about 57,000 cells.

![layout](doc/images/layout.png)

**Release 1.2 hands off A0, B0 and B1 of the mended RTL, each signed off
with its release run (doc/release.rst, section Release 1.2; tag v1.2).**
Since release 1.1 the RTL carries three mends of the interface (commits
76f2d4a and f2baad1): a credit returned on ``vec_credit`` counts in the
send decision of its own cycle, so that it is used from the next cycle on,
and CREDITS reads the count with the instruction that is leaving;
QUEUE_HEAD_PC and QUEUE_HEAD_TAG take every field from the instruction
that bit 31 reports, also in the cycle after an instruction is written to
an empty queue; and the AHB slave's reset follows the fall of ``hresetn``
at once, so that nothing is taken from a bus whose master is in reset.
Each has a bench test that fails on the RTL before it (commit b6f9111).
The clock-tree and route-prep stages give a slow net of the clock tree a
relay buffer at its far sinks (commits 2f433ff and 1e8caa4), and
route-prep repairs setup and hold a second time where its new buffers come
out slow once routed. The B1 stage ends with transition rounds that give a
data net over the limit a spare buffer, in metal alone (commit d9d7735).

The release is made from commit d9d7735 by two runs in one checkout's
build/ (no `make signoff` from an empty build/ on a clean clone was
completed for it; Open):

- Run signoff-06 (runs/signoff-06.rst): A0's stages one by one, then
  `make signoff-resume` at commit 8d6c842, which took them by their stamps
  and made A0's sign-off and release runs, the B0 ECO and B0's sign-off
  run, own checks and views; B0's release run by hand with the recipe's
  command. The inputs of A0's and B0's stages are the same at d9d7735.
- Run signoff-07 (runs/signoff-07.rst): the B1 stage at commit d9d7735 on
  signoff-06's B0, B1's sign-off run, own checks, views and release run.

Verdicts:

- **A0: SIGNOFF PASS scp (28 passed)**, release run **SIGNOFF PASS scp (29
  passed, lock and record compared)** (signoff-06): setup +8.5 ps and hold
  +4.1 ps at their worst corners, no pin over the 150 ps transition limit
  (worst 145.3 ps, clock pins included), a clean layout, IR drop 2.85%,
  the path from ``vec_credit`` 335.0 ps against the plan's 450 ps; spare
  cells in 44 islands (1,496 cells, 157.8 um2, 1.77% of the standard-cell
  area; *Schwerin-SCP plan*, section Spare cells).
- **B0: SIGNOFF PASS scp_b0 (29 passed)**, release run **SIGNOFF PASS
  scp_b0 (30 passed, lock and record compared)** (signoff-06): the ECO on
  A0's routed database meets setup by +5.1 ps and hold by +5.0 ps at 10 ps
  of uncertainty, with no pin over 110 ps (worst 109.9 ps), 0.25% of cells
  added and 0.08% moved, and every spare unchanged.
- **B1: SIGNOFF PASS scp_b1 (29 passed)**, release run **SIGNOFF PASS
  scp_b1 (30 passed, lock and record compared)** (signoff-07): the
  metal-only change (a write to a read-only register is answered with the
  two-cycle ERROR response and has no effect; *Schwerin-SCP interface*,
  section Configuration registers) uses 15 spares, and its transition
  round one more (a BUFx4f that takes 6 of the 7 loads of net _008147_,
  which B1's rerouted address nets had lifted to 111.3 ps in signoff-06);
  no cell added, moved, resized or removed; B0's setup, hold and worst
  transition (109.9 ps).

Own checks: 11, 12 and 12 passed, 0 failed, with the clock tree's two
listed misses, for A0, B0 and B1. CI of commit 39f749c (`.ci/run` on a
clean clone, NUM_CORES=12, nothing beside it): 6 passed, 0 failed in 12.7
minutes; CI of the release record, commit 1eb4f4a (tag v1.2): 6 passed,
0 failed in 10.5 minutes.

The picture is drawn from B1's final database of run signoff-07 (macros
red, flops dark blue, other cells and fill light blue, buffers orange, spare
cells green, the spares that B1 uses magenta, near the north edge).

Release 1.1 (run signoff-04, a `make signoff` from an empty build/ on a
clean clone of commit 0a35498, tag v1.1 on commit 329263f) handed off A0,
B0 and B1 of the RTL before the three mends; its figures are in that
record and in doc/release.rst. Release 1.0 (run signoff-03, commit
f27a748, tag v1.0 on commit 4bf8784) handed off A0 and B0 without spares.
The clock tree's plan targets stay a listed miss (Open).

The RTL was frozen at commit 0e69968 (run place-08) and changed by the
three mends above, and the outline is fixed at a core of 184.68 x 115.56 um
in flow/floorplan.py. B1's change is a patch (eco/b1.patch) that make
applies to a copy under build/b1, so that make still rebuilds A0 and B0
without B1's function. Later RTL changes need a reason from a report, a
review or a failing test. The ECO and metal-change scripts eco/b0.tcl,
eco/b0_vt.tcl, eco/b1.tcl and eco/b1.patch all run on the new layout; none
became unneeded.

## Targets and results

Figures come from the runs named in the table (records in runs/) and the
commit given with each. Signoff-06's A0 stages ran in this checkout's
build/ at the release's thread counts and were taken by their stamps by
`make signoff-resume` at commit 8d6c842, which made everything after them
(runs/signoff-06.rst); signoff-07 made B1 again at commit d9d7735 on
signoff-06's B0 (runs/signoff-07.rst). Signoff-04, below, is release 1.1's
`make signoff` from an empty build/ on a clean clone of commit 0a35498,
with nothing edited or copied in, on the RTL before the three mends
(runs/signoff-04.rst).

| target (A0, signoff-06) | goal | result | run | commit |
|---|---|---|---|---|
| setup, extracted, func: slow / typical / fast | WNS 0 or better | +8.5 ps / +181.8 ps / +263.6 ps, TNS 0; shift +753.4 ps (slow) | signoff-06 | 8d6c842 |
| hold: fast / typical / slow | 0 or better | func +4.1 / +14.6 / +18.7 ps, shift +4.1 / +14.6 / +18.7 ps | signoff-06 | 8d6c842 |
| transition: slow / typical / fast | at most 150 ps | 145.3 ps / 134.4 ps / 138.4 ps, no pin over, clock pins included | signoff-06 | 8d6c842 |
| register clock-pin slew, typical corner | at most 60 ps | worst 42.6 ps, none over | signoff-06 | 8d6c842 |
| registers on port paths around the mean arrival | within 55.6 ps (sign-off) | 25.6 ps (func, core_clk, slow corner) | signoff-06 | 8d6c842 |
| detailed routing | 0 violations | 0: the stock router's passes left 18,865, 2,135, 1,505, 28, 1, 1 and 0 (81.9 min at 14 threads, peak 25.9 GB); sign-off: 0 rule violations, 0 shorts, 0 of 63,955 signal nets open | signoff-06 | 8d6c842 |
| DRC deck, LVS | clean | 0 markers judged (258 rules on the 46 of 228 windows that sign-off draws; 26,323 markers in 17 rules that stock blocks break too are not judged by it); LVS 0 shorts, 0 opens | signoff-06 | 8d6c842 |
| static IR drop | at most 3% per rail | VDD 2.85%, VSS 2.59% at 67.2 mW | signoff-06 | 8d6c842 |
| path from `vec_credit` (own check) | at most 450 ps (the plan's budget) | 335.0 ps, the longest of 19 paths at the slow corner | signoff-06 | 8d6c842 |
| spare cells | about 2% of the cell area (1.5% to 3%), every point within about 20 um of an island | 44 islands of 34 cells, 1,496 cells, 157.8 um2, 1.77% of A0's standard-cell area; on the same 20 um grid as signoff-04, whose floorplan check put every point within 19.7 um of an island but the east strip's 25.4 um (Open) | signoff-06 | 8d6c842 |
| spares unchanged at A0's final database (own check) | all | 1,496 of 1,496 in place, tied and open, 0 used; the scan chains hold 8,382 flops and none of the 88 spare flops | signoff-06 | 8d6c842 |
| SLVT share (own check) | at most 28% | 7.51% of cells (4,746 of 63,208, spares apart) | signoff-06 | 8d6c842 |
| hold buffers (own check) | under 4% of cell area at A0 | 895 (809 of them HB cells), 1.02% of cell area | signoff-06 | 8d6c842 |
| clock skew and insertion, slow / fast corner (own check) | under 30 ps, under 300 ps | 55.4 / 41.7 ps and 329.3 / 197.1 ps: not met, a listed miss (scripts/own_misses.txt); sign-off times the propagated tree with OCV and passes | signoff-06 | 8d6c842 |
| own checks | pass | 11 passed, 0 failed, 2 listed misses (the clock tree at two corners) | signoff-06 | 8d6c842 |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** scp: 28 passed (lock 2 of 2); not applicable: frozen, antenna, rebuilt, levels, faults, record | signoff-06 | 8d6c842 |

| target (B0, signoff-06, on signoff-06's A0 database) | goal | result | run | commit |
|---|---|---|---|---|
| setup at 900 MHz, func: slow / typical / fast | WNS 0 or better | +5.1 ps / +191.3 ps / +272.7 ps, TNS 0; shift +757.2 ps (slow) | signoff-06 | 8d6c842 |
| hold at 10 ps of uncertainty: fast / typical / slow | 0 or better | func +5.0 / +10.3 / +13.6 ps, shift +5.0 / +10.3 / +13.6 ps | signoff-06 | 8d6c842 |
| transition: slow / typical / fast | at most 110 ps | 109.9 ps / 104.4 ps / 107.3 ps, no pin over, clock pins included (A0: 721 pins on 145 data nets over 110 ps, worst 145.3 ps, no clock pin) | signoff-06 | 8d6c842 |
| register clock-pin slew, typical corner | at most 60 ps | 42.6 ps | signoff-06 | 8d6c842 |
| cells added and moved against A0 (own check) | at most 3% and 2% | 0.25% added, 0.08% moved (the rounds: 146 and 11 added, 92 and 5 resized, 50 and 4 moved); spares: 1,496 of 1,496 unchanged | signoff-06 | 8d6c842 |
| hold buffers, SLVT share (own checks) | under 8%, at most 28% | 896 (1.02% of cell area), 7.54% | signoff-06 | 8d6c842 |
| frozen ports, pins, pin order, outline, clock tree and logic | kept | kept (sign-off's frozen group: 6 of 6 pass) | signoff-06 | 8d6c842 |
| routing, DRC, LVS | clean | 0 router-rule violations, 0 shorts, 0 of 64,112 signal nets open; 0 deck markers judged; LVS 0 shorts, 0 opens | signoff-06 | 8d6c842 |
| B0 ECO wall time | two rounds, about 45 minutes | 38.0 min at 9 threads, beside A0's sign-off run: round 1 16 min (router 13 min; setup -17.5 ps after it on the estimate), round 2 15 min (router 13 min; +5.1 ps), Vt session and final report | signoff-06 | 8d6c842 |
| own checks | pass | 12 passed, 0 failed, 2 listed misses (the clock tree: 55.9 / 329.6 ps slow); hold endpoints under 5 ps timed with B0's constraints: 0 | signoff-06 | 8d6c842 |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** scp_b0: 29 passed (lock 2 of 2); not applicable: antenna, rebuilt, levels, faults, record | signoff-06 | 8d6c842 |
| release run (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF PASS** scp_b0: 30 passed (lock 2 of 2, record 20 of 20), made by hand with the recipe's command after `make signoff-resume` had stopped on B1 | signoff-06 | 8d6c842 |

| target (B1, signoff-07, on signoff-06's B0 database) | goal | result | run | commit |
|---|---|---|---|---|
| function | a write to a read-only register answers ERROR and has no effect; reads and other writes as B0 | B1's bench passes in B1's sign-off run (1 bundle and 1 vector instruction a cycle) and in CI (`make test-b1`); rtl and equiv groups of B1's sign-off run pass (against B1's RTL and B1's synthesis: 224 of 224 outputs, 8,384 registers) | signoff-07 | d9d7735 |
| base layers | no cell added, moved, resized or removed, fill included | 0, 0, 0, 0 (own check eco_count against B0); frozen 6 of 6 (ports, pins, pin order, outline, clock tree, base layers) against B0's final database | signoff-07 | d9d7735 |
| spares used | recorded, near the logic that they join | 16: the decode's 15 (NOR2x1 4, NAND2x1 2, AO22x1 2, AOI21x1 2, OAI21x1 2, AOI22x1 1, INVx2 2) of islands 34, 0 and 32 near the north edge, 14.8 to 38.2 um from the join's driver (place19878, which carries bad_transfer), as in signoff-06; and spare_i00_bufx4f_0 of the transition round, 0.6 um from the centre of net _008147_, with 6 of its 7 loads | signoff-07 | d9d7735 |
| nets rerouted | recorded | the change: 34 nets changed (19 with wires), router 64, 3, 0; the transition round: 3 nets changed, router 6, 0; no DRT-1231 stop | signoff-07 | d9d7735 |
| setup at 900 MHz, func: slow / typical / fast | WNS 0 or better | +5.1 ps / +191.3 ps / +272.7 ps, TNS 0; shift +755.3 ps | signoff-07 | d9d7735 |
| hold at 10 ps of uncertainty: fast / typical / slow | 0 or better | func +5.0 / +10.3 / +13.6 ps, shift the same | signoff-07 | d9d7735 |
| transition: slow / typical / fast | at most 110 ps | 109.9 ps / 104.4 ps / 107.3 ps, no pin over (signoff-06's B1: 111.3 ps, 8 pins of _008147_ over at the slow corner) | signoff-07 | d9d7735 |
| routing, DRC, LVS | clean | 0 router-rule violations, 0 shorts, 0 of 64,128 signal nets open; 0 deck markers judged; LVS 0 shorts, 0 of 64,130 nets open | signoff-07 | d9d7735 |
| B1 stage wall time | recorded | 77.1 min at 4 threads: the change 38 min (detailed route 36 min), transition round 1 27 min, round 2 (check only) about 2 min, two final reports and the GDS | signoff-07 | d9d7735 |
| own checks | pass | 12 passed, 0 failed, 2 listed misses (the clock tree, as B0's); spare check 1,496 of 1,496 with the 16 used; slew_check 0 of 216,555 pins over 110 ps (worst 109.9 ps slow, 107.3 ps fast) | signoff-07 | d9d7735 |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** scp_b1: 29 passed (lock 2 of 2); not applicable: antenna, rebuilt, levels, faults, record; 10.9 min at 10 jobs | signoff-07 | d9d7735 |
| release run (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF PASS** scp_b1: 30 passed (lock 2 of 2, record 20 of 20); 11.0 min at 10 jobs, by hand with the recipe's command | signoff-07 | d9d7735 |

Release 1.1's tables (run signoff-04, the RTL before the three mends):

| target (A0, signoff-04) | goal | result | run | commit |
|---|---|---|---|---|
| setup, extracted, func: slow / typical / fast | WNS 0 or better | +7.6 ps / +179.1 ps / +253.7 ps, TNS 0; shift +753.6 ps (slow) | signoff-04 | 0a35498 |
| hold: fast / typical / slow | 0 or better | func +9.8 / +15.6 / +19.1 ps, shift +9.8 / +15.6 / +19.1 ps | signoff-04 | 0a35498 |
| data-net transition: slow / typical / fast | at most 150 ps | 141.4 ps / 124.4 ps / 126.5 ps, no pin over | signoff-04 | 0a35498 |
| register clock-pin slew, typical corner | at most 60 ps | worst 42.5 ps, none over | signoff-04 | 0a35498 |
| registers on port paths around the mean arrival | within 55.6 ps (sign-off) | 33.3 ps (func, core_clk, slow corner) | signoff-04 | 0a35498 |
| detailed routing | 0 violations | 0: the stock router's passes left 17,067, 2,152, 1,116, 24, 3, 2, 2 and 0 (54.3 min at 14 threads, peak 25.5 GB); sign-off: 0 rule violations, 0 shorts, 0 of 62,586 signal nets open | signoff-04 | 0a35498 |
| DRC deck, LVS | clean | 0 markers judged (258 rules on the 46 of 228 windows that sign-off draws; 25,348 markers in 17 rules that stock blocks break too are not judged by it); LVS 0 shorts, 0 opens | signoff-04 | 0a35498 |
| static IR drop | at most 3% per rail | VDD 2.88%, VSS 2.61% at 66.9 mW | signoff-04 | 0a35498 |
| spare cells | about 2% of the cell area (1.5% to 3%), every point within about 20 um of an island | 44 islands of 34 cells (NAND2x1 176, NOR2x1 176, INVx2 176, AOI21x1 88, OAI21x1 88, AOI22x1 88, AO22x1 88, BUFx2 88, BUFx4f 88, HB2xp67 88, HB4xp67 88, SDFHx1 88, TIELOx1 132, TIEHIx1 44): 1,496 cells, 157.8 um2, 1.82% of A0's cell area; 20 um grid at an offset of 10 um; farthest point of the standard-cell area 19.7 um from an island, the east strip's 25.4 um (Open) | signoff-04 | 0a35498 |
| spares unchanged at A0's final database (own check) | all | 1,496 of 1,496 in place, tied and open, 0 used; the scan chains hold 8,335 flops and none of the 88 spare flops | signoff-04 | 0a35498 |
| cost of the spares against release 1.0 (signoff-03) | recorded | cells 61,849 against 61,904 and area 8,533.3 against 8,545.0 um2 (spares apart), utilization 60.81% (61.54% with the spares) against 60.86%, placed WNS -27.3 against -24.7 ps, setup at sign-off +7.6 against +3.0 ps, router 54.3 against 53.3 min of passes, eight passes against seven, and a post-route resize (11.4 against 2.2 min) | signoff-04, signoff-03 | 0a35498, f27a748 |
| SLVT share (own check) | at most 28% | 7.65% of cells (4,730 of 61,849, spares apart) | signoff-04 | 0a35498 |
| hold buffers (own check) | under 4% of cell area at A0 | 694, 0.83% of cell area | signoff-04 | 0a35498 |
| clock skew and insertion, slow / fast corner (own check) | under 30 ps, under 300 ps | 64.4 / 49.0 ps and 332.0 / 205.0 ps: not met, a listed miss (scripts/own_misses.txt); best routed figure route-11's 43.9 and 307.4 ps; sign-off times the propagated tree with OCV and passes | signoff-04 | 0a35498 |
| own checks | pass | 10 passed, 0 failed, 2 listed misses (the clock tree at two corners) | signoff-04 | 0a35498 |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** scp: 28 passed (lock 2 of 2); not applicable: frozen, antenna, rebuilt, levels, faults, record | signoff-04 | 0a35498 |
| release run (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF PASS** scp: 29 passed (lock 2 of 2, record 20 of 20); 21.9 min at 4 jobs | signoff-04 | 0a35498 |

| target (B0, signoff-04, on signoff-04's A0 database) | goal | result | run | commit |
|---|---|---|---|---|
| setup at 900 MHz, func: slow / typical / fast | WNS 0 or better | +8.1 ps / +179.6 ps / +254.1 ps, TNS 0; shift +758.5 ps (slow) | signoff-04 | 0a35498 |
| hold at 10 ps of uncertainty: fast / typical / slow | 0 or better | func +4.9 / +10.7 / +14.2 ps, shift +4.9 / +10.7 / +14.2 ps | signoff-04 | 0a35498 |
| data-net transition: slow / typical / fast | at most 110 ps | 109.9 ps / 103.6 ps / 108.1 ps, no pin over (A0: 635 pins on 121 nets over 110 ps, worst 141.4 ps) | signoff-04 | 0a35498 |
| register clock-pin slew, typical corner | at most 60 ps | 42.9 ps | signoff-04 | 0a35498 |
| cells added and moved against A0 (own check) | at most 3% and 2% | 0.28% added, 0.08% moved (sign-off: 176 added, 89 resized, 48 moved, 487 nets rerouted); spares: 0 added, moved, resized or removed, 1,496 of 1,496 unchanged | signoff-04 | 0a35498 |
| hold buffers, SLVT share (own checks) | under 8%, at most 28% | 694 (0.83% of cell area), 7.66% | signoff-04 | 0a35498 |
| frozen ports, pins, pin order, outline, clock tree and logic | kept | kept (sign-off's frozen group: 6 of 6 pass) | signoff-04 | 0a35498 |
| routing, DRC, LVS | clean | 0 router-rule violations, 0 shorts, 0 opens; 0 deck markers judged; LVS 0 shorts, 0 opens | signoff-04 | 0a35498 |
| B0 ECO wall time | two rounds, about 45 minutes | 35.0 min at 9 threads, beside A0's sign-off run: round 1 15 min (router 12 min), round 2 14 min (router 11 min), Vt session (no swap) and final report | signoff-04 | 0a35498 |
| own checks | pass | 11 passed, 0 failed, 2 listed misses (the clock tree: 63.9 / 331.5 ps slow); hold endpoints under 5 ps timed with B0's constraints: 1 (4.9 ps) | signoff-04 | 0a35498 |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** scp_b0: 29 passed (lock 2 of 2); not applicable: antenna, rebuilt, levels, faults, record | signoff-04 | 0a35498 |
| release run (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF PASS** scp_b0: 30 passed (lock 2 of 2, record 20 of 20); 13.3 min at 7 jobs, beside B1's | signoff-04 | 0a35498 |

| target (B1, signoff-04, on signoff-04's B0 database) | goal | result | run | commit |
|---|---|---|---|---|
| function | a write to a read-only register answers ERROR and has no effect; reads and other writes as B0 | B1's bench (11 runs, 12 at most) passes at 1 bundle and 1 vector instruction a cycle; the readonly run, which writes every read-only register of every present context, fails on B0's RTL and passes on B1's (b1-function-01); rtl 224 of 224 outputs and 8,365 registers against B1's RTL, equiv 224 outputs and 8,335 registers against B1's synthesis | signoff-04, b1-function-01 | 0a35498, 57bf96b |
| base layers | no cell added, moved, resized or removed, fill included | 0, 0, 0, 0; frozen 6 of 6 (ports, pins, pin order, outline, clock tree, base layers) against B0's final database | signoff-04 | 0a35498 |
| spares used | recorded, near the logic that they join | 15 of island 0 beside the AHB slave: NOR2x1 4, NAND2x1 2, AO22x1 2, AOI21x1 2, OAI21x1 2, AOI22x1 1, INVx2 2; 2.1 to 6.2 um from the join's driver (the slave's bad-transfer decode) | signoff-04 | 0a35498 |
| nets rerouted | recorded | 30 nets changed (15 with wires), rerouted in the incremental flow with the kept clock nets' rules off; router 31, 4, 4, 0 in 22 min (peak 21.6 GB), no DRT-1231 stop; sign-off counts 33 nets rerouted | signoff-04 | 0a35498 |
| setup at 900 MHz, func: slow / typical / fast | WNS 0 or better | +8.1 ps / +179.6 ps / +253.2 ps, TNS 0; shift +758.6 ps | signoff-04 | 0a35498 |
| hold at 10 ps of uncertainty: fast / typical / slow | 0 or better | func +4.9 / +10.7 / +14.2 ps, shift +4.9 / +10.7 / +14.2 ps | signoff-04 | 0a35498 |
| data-net transition: slow / typical / fast | at most 110 ps | 109.9 ps / 103.6 ps / 108.1 ps, no pin over | signoff-04 | 0a35498 |
| routing, DRC, LVS | clean | 0 router-rule violations, 0 shorts, 0 of 62,777 nets open; 0 deck markers judged; LVS 0 shorts, 0 opens | signoff-04 | 0a35498 |
| B1 stage wall time | recorded | 30.2 min at 4 threads: B1's sources and synthesis 2.2 min, the stage 28.0 min (detailed route 22 min) | signoff-04 | 0a35498 |
| own checks | pass | 11 passed, 0 failed, 2 listed misses (the clock tree, as B0's); spare check 1,496 of 1,496 with the 15 used | signoff-04 | 0a35498 |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** scp_b1: 29 passed (lock 2 of 2); not applicable: antenna, rebuilt, levels, faults, record | signoff-04 | 0a35498 |
| release run (`signoff run --release`) | SIGNOFF PASS | **SIGNOFF PASS** scp_b1: 30 passed (lock 2 of 2, record 20 of 20); 13.3 min at 7 jobs, beside B0's | signoff-04 | 0a35498 |

| target (the release) | goal | result | run | commit |
|---|---|---|---|---|
| wall time of `make signoff` | about 3.5 hours | 3 h 1.6 min from the empty build to the last release verdict: synthesis 3.2 min, floorplan 0.9, placement 5.7, clock tree 2.8, global route 7.7, route-prep 2.3, detailed route 55.6 (14 threads), post-route round 11.4 (one resize), final stage 3.3; A0's sign-off run 22.8 (4 jobs) and release run 21.9 (4 jobs), own checks 4.3, views 8.1; B0 ECO 35.0 (9 threads), B0's sign-off run 10.0 (10 jobs), own checks 4.6, views 8.1; B1 30.2 (4 threads), B1's sign-off run 10.0 (10 jobs), own checks 4.2, views 6.9; B0's and B1's release runs 13.3 side by side; memory peak 38.7 GB | signoff-04 | 0a35498 |
| release 1.0 still built from its tag | `.ci/run` passes on v1.0 | 5 passed, 0 failed in 8.1 minutes (clean clone at the tag, NUM_CORES=4) | CI of v1.0 | 4bf8784 |

Release 1.0's figures (run signoff-03, commit f27a748, before the spares):
A0 setup +3.0 ps, hold +9.2 ps func and +6.0 ps shift, worst transition
146.9 ps, SIGNOFF PASS 28 and release 29; B0 setup +3.8 ps, hold +4.2 and
+1.9 ps at 10 ps, worst transition 109.9 ps, 0.26% added and 0.08% moved,
SIGNOFF PASS 29 and release 30 (runs/signoff-03.rst).

Route-12 (runs/route-12.rst, commit 51f22b5, at a placement density of
0.62 on signoff-01's global route) gave A0 SIGNOFF PASS with setup +3.4 ps,
and a B0 that missed the 110 ps limit on one net (114.3 ps), the net that
the load split of b6455d1 now prevents.

The rows below are earlier runs.

| target | goal | result | run | commit |
|---|---|---|---|---|
| size at first synthesis, NUM_CONTEXTS | about 50,000 cells, 3 or 4 contexts | 53,049 cells with 3 contexts (60,991 with 4) | place-02, place-01 | 257e081, fd2e865 |
| cells at synthesis, frozen RTL | at most 100,000 | 57,142 (7,174.9 um2 of cells, 4,340.5 um2 of macros) | place-08 | 0e69968 |
| bundles and vector instructions per cycle | at least 0.99 each | 1.0 and 1.0 | function run | 0e69968 |
| coverage, lines and branches | at least 90% | 100% and 99.8% (1,076 of 1,076 lines, 512 of 513 branches) | CI function run | 5d4e72f |
| mutants | signoff's bars | 90% (all) and 95% (control); 4 survivors, each explained in doc/verification.rst | CI function run | 5d4e72f |
| placed setup WNS, slow corner | -55 ps or better | +10.0 ps, TNS 0 | place-08 | 0e69968 |
| setup WNS after global route, slow corner | within about 20 ps of 0 | -46.1 ps before the repair, +0.7 ps after it (flow estimate) | route-04 | 0e69968 |
| global route overflow | 0 | 0 on every layer | route-04 | 0e69968 |
| hold buffers | under 4% of cell area at A0 | 626 (617 of them HB cells), 0.75% of cell area; route-02 had 9,458 (7.3%) | route-04, hold-01 | 0e69968 |
| static IR drop before routing | at most 3% per rail | VDD 2.79%, VSS 2.57% of 0.7 V (estimate on a placed block with its tree) | ir-place-01 | 7dab7a1 |
| SLVT share of cells | at most 28% | 7.40% | route-04, global route | 0e69968 |
| utilization after global route | recorded | 60.45% of the core (cells and macros) | route-04 | 0e69968 |
| clock insertion, skew (slow corner) | under 300 ps, under 30 ps | 316.4 ps, 45.0 ps: not met (fast corner 188.9 ps, 35.3 ps) | route-04 | 0e69968 |
| registers on port paths around the mean arrival | within 30 ps | -10.2 to +26.8 ps (slow), -7.8 to +18.3 ps (fast) | route-04 | 0e69968 |
| die and core | core 1.6 times as wide as tall at 54% | die 186.84 x 117.72 um (21,994.8 um2), core 184.68 x 115.56 um (21,341.6 um2), 53.96% at synthesis, 60.45% after routing | route-06 | 0e69968 |
| detailed route violations | 0 | 2,376 after three passes (20,369 after the first); the router was bounded, not finished | route-06 | 0e69968 |
| setup, func, slow corner, extracted | WNS 0 or better | -2.2 ps at 3 of 17,491 endpoints (TNS -2.6 ps) | route-06 | 0e69968 |
| hold, fast corner, func and shift, extracted | 0 or better | -5.1 ps at one scan link in each mode; slow corner met | route-06 | 0e69968 |
| static IR drop (sign-off) | at most 3% per rail | VDD 2.90%, VSS 2.63% at 66.4 mW on the workload | route-06 | 0e69968 |
| hold buffers, routed | under 4% of cell area at A0 | 626 (617 HB cells), 0.75% | route-06 | 0e69968 |
| clock insertion and skew, routed, slow / fast | under 300 ps, under 30 ps | 309.9 / 189.5 ps and 53.6 / 39.8 ps: not met | route-06 | 0e69968 |
| data nets over 110 ps, hold endpoints under 5 ps (sizing B0) | recorded | 253 nets (worst 185.0 ps), 1 endpoint | route-06 | 0e69968 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 22 groups pass; routing, drc, lvs, slack, clocks and electrical fail (signoff/pending) | route-06 | 0e69968 |

## Closed and open

Closed:

- The specification in doc/: the plan with its sizes and margins, the
  interface manual, the integration notes, and the review table with every
  finding R1 to R22, the two counterexamples of the Murphi models, the four
  cases of a second review of the plan and the review of the execute-stage
  RTL against the changed plan (F1 to F7), each with its covering test or
  run.
- The Murphi models of the store-ordering protocol (`make model`), the Python
  reference model and the self-checking testbench with ten runs, which pass,
  with coverage and mutants in CI.
- The RTL at full size with NUM_CONTEXTS = 3, frozen at commit 0e69968: the
  multiplier split at its carry-save point (radix-4 Booth rows and a 3:2 tree
  in EX, one 64-bit add in MEM) and the EX operands taken by one-hot selects
  registered in DE. Placed timing meets its goal (+10.0 ps, place-08).
- Constraints by mode (func, shift) and the flow scripts from synthesis to
  GDS with scan chains ordered by clock leaf, the kit's hold cells freed for
  hold repair, a leaf balance of the clock tree, a fixed outline, the power
  grid and macro clock taps. CI runs through global placement: `.ci/run` on
  a clean clone of commit 5d4e72f gave 5 passed, 0 failed in 21 minutes.
- The static IR estimate of a placed block (scripts/ir_placed.sh) and the
  project's own checks (scripts/own_checks.sh, run by `make signoff`), each
  seen to fail on a bad input.
- The Murphi cycle model takes store data through the one-hot selects
  registered in DE (review finding F5), with an invariant on the EX operand
  that two planted faults break (doc/verification.rst).
- Flow stages restart by a stamp of their inputs' content (runs/stamps-01.rst),
  and `make views-a0` and `make views-b0` build the hand-off views of each
  revision from its final database (doc/integration.rst).
- Closure flow of A0 (route-08): the pin-access masters padded, global-route
  capacity moved from M2 and M3 to M5 to M7 (runs/route-07.rst), hold
  repaired again after the last incremental global route, scan chains with
  port buffers and repeaters (runs/scan-order-01.rst), the clock tree's late
  quadrant and weak leaf fixed at the tree step (runs/cts-trial-03.rst).
- The closing edits on the global route (`make route-prep`, route-11): the
  clock-tree edits that split slow leaves and move late and early
  clock-gate subtrees, then transition, setup and hold repair on the global
  router's estimate, with margins derived in the plan from one netlist's
  estimate against its extraction. The stock detailed router then runs to
  its end at 12 threads: 0 violations after seven passes (3.4 hours, peak
  25.5 GB), and sign-off finds no routing, deck or LVS fault on route-11,
  where the reroutes around held wires had left 941, 212 and 1 on
  signoff-01 (runs/route-11.rst). The short between two input pins of an
  OA33x2 that signoff-01 kept (and route-09's three such shorts) came from
  those reroutes: the same cell, place and nets route clean in route-11.
  Extraction runs in a session of its own, since OpenROAD's extraction
  drops the router's patch rectangles (runs/extract-patches-01.rst).
- The B0 ECO (`make b0`, eco/b0.tcl and eco/b0_vt.tcl), its sign-off
  configuration (signoff/scp_b0.toml, with a frozen table on A0's final
  database) and the own check of its cells added and moved
  (scripts/eco_count.py).
- `make signoff` runs A0, B0, their sign-off runs, own checks, views and
  release runs, and `make signoff-resume` continues a stopped one. CI of
  commits 8af0fc1, 604c8ab and 1a92c9c (`.ci/run` on clean clones, at 3
  threads, beside route-11's runs) gave 5 passed, 0 failed in 22.8, 23.2
  and 23.0 minutes.
- The B0 ECO in the incremental flow, with no wire held as a special wire
  (eco/b0.tcl of commit 8af0fc1): far output-port buffers moved to their
  pins, the drivers of nets within 20% of the transition limit kept from
  setup repair, a second round only where the first left a miss, and a last
  Vt swap on the database itself; the own check scripts/slew_check.tcl lists
  every pin over the limit at each corner (seen to fail on signoff-01's B0:
  the SRAM input wd_in[21] at 133.1 ps and ahb_hrdata[10] at 116.4 ps).
  In route-12 it ran to its end on a clean A0 in 82.5 minutes: routing,
  deck and LVS clean, setup and hold met, one net over the limit (Open).
- Reroute of a routed database (flow/eco_ndr.tcl, commit 51f22b5): the
  stock router's pass on route-11's routed database with no edit made 820
  spacing violations, every one on a net with the tree's non-default rule
  (taper patches at pins read back under the rule); with the rule taken
  off the nets that keep their wires, the same pass found 0, in a quarter
  of the CPU time (runs/route-11.rst). B0's reroutes in route-12 ended at
  0 violations in four and three passes.
- **A0 signed off: SIGNOFF PASS scp, 27 passed, in route-12**
  (runs/route-12.rst, commit 51f22b5): the port buffers moved to their pins
  before the detailed route, the stock router to its end (18,613 to 0 in
  seven passes, 3.09 hours at 12 threads, peak 26.1 GB), no post-route
  edit, setup +3.4 ps, hold +9.2 ps, worst transition 143.9 ps, clean
  layout. CI of commits 51f22b5 and 5d38d4f (`.ci/run` on clean clones at
  3 threads, beside route-12) gave 5 passed, 0 failed in 22.9 and 22.5
  minutes.
- The views were built by `make views-a0` from route-12's A0 database
  (20.3 minutes at 1 thread beside the B0 ECO) and by `make views-b0` from
  route-12's B0 (16.0 minutes at 2 threads beside B0's sign-off run), both
  inside route-12's `make signoff-resume`.

- **A0 and B0 signed off in signoff-02** (runs/signoff-02.rst): `make
  signoff` from an empty build/ in 1 h 58 min, at a placement density of
  0.56 and the router at 14 threads (47.8 min of passes, 17,029 to 0, peak
  25.0 GB); A0 SIGNOFF PASS (27 passed), B0 SIGNOFF PASS (28 passed) once
  its stale pending row was removed, and both release runs SIGNOFF PASS.
- B0's transition misses fixed at their cause (commit b6455d1): a net that
  the repair makes with more than 12 loads has them split among buffers
  near them, since the round judges such a net with no wire (route-12's
  net23294); `make eco-split-trial` shows it on a global-routed database and
  fails with the procedures before the change. A second round now runs only
  for a transition or hold miss.
- Own checks read a listed-misses file (scripts/own_misses.txt), so that
  the clock tree's listed miss no longer holds back the release runs of
  `make signoff`; a listed row whose check passes or does not run fails
  (seen on a test list).
- **Release 1.0, run signoff-03** (runs/signoff-03.rst): one `make
  signoff` from an empty build/ on a clean checkout of commit f27a748, 2 h
  29.9 min, gave SIGNOFF PASS scp (28 passed) and SIGNOFF PASS scp_b0 (29
  passed), and inside it the release runs gave SIGNOFF PASS scp (29 passed)
  and SIGNOFF PASS scp_b0 (30 passed), lock and record compared; A0's
  release run ran beside the B0 ECO (the recipe of b024d47). Every figure
  equals signoff-02's; the release note is doc/release.rst, and the tag is
  v1.0.
- CI of commit 4bf8784, the release record tagged v1.0 (`.ci/run` on a
  clean clone, NUM_CORES=12, nothing beside it), gave 5 passed, 0 failed in
  8.1 minutes.

- Spare cells in the base layers (flow/spares.tcl in the placement stage,
  commit 7c0f723): every flop and cell count takes them apart, and
  scripts/spare_check.py holds them to the manifest of the placement step
  (seen to fail on a moved spare and on a spare input joined to logic).
  The own check's hold figure now times each revision with its own
  constraints (B0 and B1: constraints/b0.sdc on top of each mode's).
- B1's function as a patch (eco/b1.patch, applied by `make b1-source` to a
  copy under build/b1), its design file and bench run in CI (`make
  test-b1`), and the B1 stage `make b1` in metal alone (eco/b1.tcl).
- CI of commit f32862c (`.ci/run` on a clean clone, NUM_CORES=8, beside a
  B1 run): 6 passed, 0 failed in 11.6 minutes, with B1's function run
  (`make test-b1`) among them.
- `make signoff` orders the runs that touch runs/signoff.csv: A0's record
  run, then A0's release run beside the ECOs, then B0's and B1's record
  runs one after the other, then both release runs, so that no run reads
  the file while another writes it.

- **Release 1.1, run signoff-04** (runs/signoff-04.rst): one `make
  signoff` from an empty build/ on a clean clone of commit 0a35498, 3 h 1.6
  min, gave SIGNOFF PASS scp (28 passed), scp_b0 (29 passed) and scp_b1
  (29 passed), and the release runs SIGNOFF PASS scp (29), scp_b0 (30) and
  scp_b1 (30), lock and record compared, with every own check and view of
  the three revisions. The committed B1 stage script ran to its end on B0
  in it (runs/b1-03.rst had stopped on a half-edited copy). The release
  note is doc/release.rst; the tags are v1.0 (commit 4bf8784) and v1.1
  (the commit that records signoff-04). Tags are local to the repository;
  each marks the commit named here.
- CI of commit 329263f, the release record tagged v1.1 (`.ci/run` on a
  clean clone, NUM_CORES=12, nothing beside it): 6 passed, 0 failed in 8.0
  minutes, with B1's function run among them.
- After release 1.1 (commit adb8b5c): the spare check
  (scripts/spare_check.py) takes a tie
  net to be the output net of one of the manifest's unused tie-lows, not
  any net named spare_*, and holds every unused spare's inputs to a tie net
  of its own island. The release's check passed a spare input moved to
  another island's tie net; the new case spare_check_crossed of the
  self-test fails it (2 faults), and the self-test on signoff-04's A0 saw
  all 25 cases fail in 3.1 minutes. The new check passes signoff-04's A0,
  B0 and B1 (1,496 of 1,496; B1 with its 15 used).
- CI of commit 40830af (`.ci/run` on a clean clone, NUM_CORES=12, nothing
  beside it): 6 passed, 0 failed in 8.1 minutes.
- CI of the tag v1.0 (`.ci/run` on a clean clone at 4bf8784, NUM_CORES=4,
  beside signoff-04's first stages) gave 5 passed, 0 failed in 8.1
  minutes, so release 1.0 still builds from its tag.

- After release 1.1, the three interface mends (commits 76f2d4a, f2baad1)
  and their bench tests (b6f9111), each seen to fail on the RTL before the
  mends: paced runs with credits returned at a fixed delay (CREDIT_INIT 1
  and 8), a CREDITS read while an instruction leaves every cycle, 99
  queue-head reads that race the vector output, and 27 writes cut by an
  AHB reset in their first, second or third data-phase cycle, with the
  bench's master driving IDLE and 0 or 0xA5A5_A5A5 from the fall of
  ``hresetn``. Design, bench, coverage (1,095 of 1,095 lines, 521 of 522
  branches) and mutants pass for A0's RTL, and `make test-b1` for B1's with
  the patch taken onto the new files (commit b6f9111).
- The reset crossings' reasons state what the RTL does (core reset
  asserted and released through its synchronizers, two edges late; the
  AHB reset synchronizer cleared at once), and the crossing check passes on
  the placed database with both synchronizer flops named (commit 3622ca7).
- B0's and B1's views (SDC, timing models, timing reports) are made with
  B0's constraints, 10 ps of hold uncertainty and the 110 ps transition
  limit (commit 3622ca7), first built in signoff-06.
- The own check credit_path holds the path from ``vec_credit`` to its 19
  registers to the plan's 450 ps (commit e8f8de8; 325.3 ps on signoff-05's
  clock-tree database, placement estimate; seen to fail at a budget of
  100 ps); 335.0 ps on signoff-06's A0 and B0 with their SPEF.
- The interface manual, integration notes, plan and protocol-model record
  close the open points and contradictions listed against them (commit
  0d8c0e7), and describe the mended design.
- The clock tree's slow nets (commits 2f433ff, 1e8caa4): signoff-05's A0
  failed electrical on clknet_2_0_0_core_clk, a branch buffer of the
  clock-gate tree about 55 um from its 16 leaf buffers, which no stage
  acted on (the branch split of flow/clock_balance.tcl applies to the
  register tree only, the repairs leave clock nets alone). A net of the
  tree whose slowest sink is over 80 ps on the estimate now gets a relay
  buffer at its far sinks, in the clock-tree stage (that net: 156.1 to 63.4
  ps on the placement estimate) and again on the global route (five nets
  at 92.9 to 229.4 ps in signoff-06, no tree net over 75.1 ps after), and
  route-prep repairs setup and hold a second time where its buffers come
  out slow once routed (-47.5 to +5.2 ps on the estimate). signoff-06's A0
  has no clock pin over 150 ps, and B0 none over 110 ps.
- **A0 and B0 of the mended RTL signed off, run signoff-06**
  (runs/signoff-06.rst): A0 SIGNOFF PASS scp (28 passed) and its release
  run SIGNOFF PASS (29 passed), B0 SIGNOFF PASS scp_b0 (29 passed) and its
  release run SIGNOFF PASS scp_b0 (30 passed, lock and record compared), with every own check and view of A0 and B0; the
  views of B0 and B1 made with B0's constraints. B1 failed there, on one
  net at 111.3 ps over 110 that B1's rerouted nets had lifted.
- B1's transition rounds (eco/b1_slew.tcl, commit d9d7735): after the
  change, each round reads the final report's extraction (sign-off's figure
  to the picosecond on signoff-06's B1), gives each data net over the limit
  a free spare buffer near its centre that takes the loads nearer to it than
  to the driver, and routes the changed nets again; two repair rounds at
  most, a third only checks, and a miss left stops the stage. Its check was
  seen to fail on signoff-06's B1 (8 pins at 111.3 ps), and the next round
  found none (worst 109.9 ps).
- **Release 1.2, runs signoff-06 and signoff-07** (runs/signoff-07.rst):
  B1 of the mended RTL SIGNOFF PASS scp_b1 (29 passed) and its release run
  SIGNOFF PASS (30 passed, lock and record compared), with its own checks
  (12 passed) and views; with signoff-06's A0 and B0 every revision and
  release run of the mended RTL passes. The release note is
  doc/release.rst, section Release 1.2; the tag v1.2 marks the commit that
  records the runs.
- CI of commit 1eb4f4a, the release record tagged v1.2 (`.ci/run` on a
  clean clone, NUM_CORES=12, beside the first stages of a flow run): 6
  passed, 0 failed in 10.5 minutes, with B1's function run among them.

Open:

- Release 1.2 was not made by one `make signoff` from an empty build/ on a
  clean clone, as releases 1.0 and 1.1 were: A0's stages of signoff-06 were
  built in this checkout, with two routes of earlier flow states stopped on
  the way, and taken by `make signoff-resume`, and B1 was made again in
  signoff-07 on that B0. A `make signoff` on a clean clone of d9d7735 was
  started in signoff-07, and its detailed router was killed for lack of
  memory when the B1 stage ran beside it (about 26.5 GB and 21 GB on a
  47 GB machine); it was not run again.
- `make b0` and `make b1` judge their inputs by date, not by stamp as the
  flow's stages do: in a fresh checkout over an earlier build/ they run
  again. In signoff-07 a `make b1` began B0 again for that reason and was
  stopped before it wrote build/b0/; the B1 run then named B0's files with
  `-o`.
- One line of the B1 transition round's log, `b1: NET (N ps): spare ...`,
  prints the net's transition after its loads have moved (73.3 ps for
  _008147_ in signoff-07), not the figure over the limit that made the
  round act (111.3 ps, printed above it).
- The global router routes some clock nets on long detours around
  congested tiles (signoff-06: macro_clkfeed_net_1, whose sinks lie within
  61 x 23 um, took 219 um of wire by way of the north edge, 196.3 ps
  extracted before the relays). The relays of the clock-tree and route-prep
  stages take such nets after the fact; the congestion that causes the
  detours is not mended.
- A0's placement came out at -70.6 ps (signoff-04: -27.3 ps), global
  routing needed 24 extra congestion iterations before it reached 0
  overflow, and route-prep's repairs put buffers on a 140 um net from the
  load/store unit's address register to the tag compare (signoff-06); the
  cause was not looked into.
- A0's hold at the fast corner is +4.1 ps (signoff-04: +9.8 ps): one
  endpoint under the 5 ps that B0 adds, which B0's repair covers.
- A probe of the bench with CREDIT_INIT = 2 and credits returned two
  cycles after their instruction left found an instruction that reached
  the empty vector queue in a cycle in which the output register sent, and
  left one cycle later than its count allowed (count 1 in cycle 60134, sent
  in 60135). The manual requires only that nothing is sent at a count of 0,
  so the paced runs of the bench leave that setting out; whether the
  sustained rate holds at such small CREDIT_INIT values is not tested.
- The queue-head reads are judged over the window of each transfer: a read
  of 0 passes where some cycle of it may have had no waiting instruction,
  so QUEUE_HEAD_PC is fully judged in 18 of the 99 reads (QUEUE_HEAD_TAG in
  all, through bit 31 and the load bit). The bench's cut ``CREDIT_INIT``
  writes only lower the value, and its 48 older AHB resets still write
  CONTROL at once after the reset, which would hide a write performed with
  the master's data of 0.
- The path from ``hresetn`` through the AHB reset synchronizer's
  asynchronous clear to the slave's registers and ``ahb_hreadyout`` is not
  timed: a report from ``hresetn`` shows only the synchronizer's recovery
  check, within the 1.111 ns bound. The slave takes nothing from the bus
  only once that clear has reached it.
- The clock tree misses the plan's 30 ps of skew and 300 ps of insertion:
  55.4 and 329.3 ps at the slow corner on signoff-06's A0 (41.7 and 197.1
  ps fast; B0 55.9 and 329.6 ps), 64.4 and 332.0 ps at the slow corner on signoff-04's A0 (49.0 and 205.0
  ps fast; B0 and B1 63.9 and 331.5 ps), and 59.6 and 337.8 ps on
  signoff-03's A0 before the spares, a listed miss after its sixth attempt (cts-trial-02,
  cts-trial-03, route-09, route-11, route-12, signoff-02; signoff-03
  repeats signoff-02's tree). The best routed figure is route-11's 43.9 ps
  and 307.4 ps (route-12: 44.5 and 308.0 ps), at the placement density of
  0.62. What limits it, as measured in cts-trial-03: the tree is balanced
  on a wire estimate, and after routing the register tree's branches come
  out 8.9 to 16.2 ps early and the clock-gate tree's 0 to 12.5 ps, with the
  router putting most clock wire on M3 and M4 rather than M5 and M6, so no
  single wire model balances both trees; the lower placement density of
  0.56, which spreads the pin-dense tiles so that the router finishes in
  under an hour, spreads the sinks too and widened the figures. Sign-off times the propagated
  tree with OCV and passes.
- The rounds' setup repair works where the changed nets have no extracted
  parasitics (route-12: +9 ps estimated, -25.2 ps extracted); in
  signoff-03 it came out +6.9 and +3.8 ps, and the Vt session stands behind
  it, but the cause is not fixed.
- The load split was judged on placement estimates (worst 49.7 ps on the
  nets it makes) and on the B0 of signoff-02 and signoff-03 (no pin over
  110 ps); the split buffers' nets still have no wire when a round judges
  them.
- The B1 stage repairs transition (its rounds, above) but not setup or
  hold: signoff-04, signoff-06 and signoff-07 needed none, and a later
  change that misses timing would need a repair with the spare buffers and
  hold cells. B0 still leaves data pins just under 110 ps (41 over 109 ps in
  signoff-06's B1), which any later metal change can lift again; the
  rounds then use spare buffers. The branch for a join that carries the
  inverse of the decode has not run.
- The east strip of the output stage holds no spare by the plan, and its
  farthest point lies 25.4 um from an island.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command,
whose verdict alone signs the block off), OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`, default /opt/orfs/flow), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. `make model` also needs Debian's
`rumur` package.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: vectors, bench, coverage and mutants, the flow through global placement, the early sign-off run and the floorplan check; ends with a line `N passed, N failed` |
| `make test` | `signoff run` of lock, design, bench, coverage and mutants |
| `make b1-source`, `make test-b1`, `make b1-synth` | B1's sources (release 1.0's files with eco/b1.patch applied, under build/b1/src), B1's design, bench, coverage and mutants, and B1's synthesis for its equivalence check |
| `make vectors` | regenerates tb/vectors from model/ and tests/cases |
| `make model` | runs the Murphi models of the store-ordering protocol |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, under build/flow |
| `make cts`, `make grt`, `make route`, `make final` | the clock tree, global routing, the stock detailed router run to its end (its passes in build/flow/reports/asap7/scp/base/router_passes.txt), and the final database, netlist and GDS |
| `make route-prep` | the closing edits on the global route, before the detailed route: clock-tree edits, then transition, setup and hold repair on the global router's estimate |
| `make route-eco` | the post-route round: edits only where the extracted parasitics still miss a limit, rerouted by the stock router with every other wire a regular wire |
| `make b0`, `make b1` | the B0 ECO on A0's final database, under build/b0, and the metal-only B1 on B0's final database with its transition rounds, under build/b1 (`B1_BASE=FILE` starts it from another database); both judge their inputs by date |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | from an empty build/: A0's stages one at a time through its post-route round and final stage, then A0's sign-off and release runs beside the B0 and B1 ECOs, the own checks and views of each revision, B0's and B1's sign-off runs, and the release runs of B0 and B1 once every verdict is SIGNOFF PASS, with each part's wall time in build/signoff/times.txt. It runs at the release's thread counts (NUM_CORES 8, the router 14, B0 9, B1 4) whatever NUM_CORES is given |
| `make signoff-resume` | the same from where a stopped one ended: the flow's stages restart by their stamps, and everything after A0's final stage is made again; it runs at the NUM_CORES given (default 8) |
| `make eco-split-trial` | the trial of the B0 load split on a globally routed database (tests/eco_repair_split.tcl); `SCP_TRIAL_PROCS=FILE` runs it with another copy of the ECO procedures |
| `make views-a0`, `make views-b0`, `make views-b1`, `make views` | the hand-off views of each revision from its final database, under build/views |

The flow runs on 8 threads (`NUM_CORES`), and the detailed router at 14
threads of its own (`route_threads`), B0's ECO at 9 and B1's at 4. The
placer, the repairs and the router give results that depend on the thread
count, so only these counts repeat the release's databases and figures:
`make signoff` uses them whatever is given on its command line. Another
`NUM_CORES` (through `make signoff-resume` or a stage's target) gives
another database, which repeats at that count but may differ from the
release's by some picoseconds of slack and by the router's violations at
each pass.

Each stage of the flow (synth, floorplan, place, cts, grt, route-prep,
route, route-eco, final) is
restarted by the content of its inputs, not by their dates. The stamp of a
stage, build/flow/stamps/STAGE.sha, is a SHA-256 hash of its input files, of
the settings it reads as the stock flow prints them, and of the stamp of the
stage before it. A stamp file is replaced only when its hash changes, and a
stage runs when its stamp is newer than the marker STAGE.done that the stage
writes at its end. A fresh checkout or a touched file therefore restarts
nothing, and an edit restarts its stage and every stage after it. After a
routing hook is edited, for example, `make route` runs global and detailed
routing only. Make prints what changed in each stamp, and STAGE.inputs lists
what was hashed. To run a stage again with unchanged inputs, its marker is
removed, as in `rm build/flow/stamps/cts.done` followed by `make route`.

flow/stages.mk declares the stages with their files and settings, and the
Makefile holds the commands of each stage in a variable STAGE_steps. A new
stage takes one line, `$(eval $(call stage,NAME,PREVIOUS,FILES,SETTINGS))`,
next to its NAME_steps. A PREVIOUS of `route final` places it between route
and final. A script that a hook sources must be named in the files of its stage
(as `place_inputs += flow/padding.tcl`), and a setting that flow/config.mk
exports but no stage names is counted as a synthesis setting.

The thread count (`NUM_CORES`), the stock flow, the PDK and settings given on
the command line that flow/config.mk does not export are not part of any
stamp. Note that `make -n` brings the stamps up to date as well. An edit that
is undone after a dry run puts back the stamp of the last build with its
date, so it restarts nothing.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| tb/ | the self-checking testbench, generated vectors and macro models |
| model/ | the Python reference model and vector generator; Murphi models in model/murphi |
| tests/cases/ | directed test cases |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | flow configuration, stages and their stamps, hooks, floorplan generator, power grid and scan scripts; the hand-off views in flow/views.mk and flow/views/ |
| scripts/ | own checks, the layout picture and the CI script |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | the plan, the interface manual, integration notes, the review table and the protocol model |
| runs/ | the run table and a record of each run that decided something |
