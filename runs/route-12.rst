route-12: A0 from the global route to SIGNOFF PASS, and B0 on it
===================================================================

``make signoff-resume`` on 2026-12-22 (started 02:20 UTC), in a clean
checkout of commit 3be4d81 whose build folder held signoff-01's synthesis,
placement, tree and global route (commit 08fea2d; the global route as the
flow's repair left it, 5_1_grt_base.odb). The stamps of synthesis to the
global route matched, so those stages took seconds, and the chain ran
route-prep, the detailed route, the post-route round, the final stage,
then A0's sign-off run, own checks and views beside the B0 ECO, then B0's
sign-off run, own checks and views. During the detailed route the
checkout moved to commit 51f22b5, which changes no input of route-prep or
of the detailed route (it adds flow/eco_ndr.tcl to the post-route round
and to B0's rounds), so every stage from the post-route round on ran with
51f22b5, and the run is that of 51f22b5 throughout. OpenROAD 26Q2; the
router at 12 threads, the other flow steps at 8. Beside it ran, at 3
threads each: a trial of the router's first pass on route-11's database
(runs/route-11.rst), a B0 trial on route-11's database (stopped, below),
the placement trial density-01, and a CI run.

Stage wall times (build/signoff/times.txt)
------------------------------------------

==========================  ============  ================================
part                        wall time     note
==========================  ============  ================================
synthesis to global route   10 s          stamps matched signoff-01's
                                          build (55 min in signoff-01)
route-prep                  4.9 min       8 threads
detailed route              185.6 min     12 threads (11,135 s)
post-route round            4.5 min       extraction; no edit (below)
final stage                 6.5 min
A0 sign-off run             47.0 min      4 jobs, beside the B0 ECO
A0 own checks               10.9 min      beside the B0 ECO
A0 views                    20.3 min      1 thread, beside the B0 ECO
B0 ECO                      82.5 min      9 threads: two rounds, the Vt
                                          session, final report and GDS
B0 sign-off run             19.0 min      10 jobs
B0 own checks               9.6 min       beside B0's sign-off run
B0 views                    16.0 min      2 threads, beside it
==========================  ============  ================================

From its start to the end of B0's sign-off run the chain took 5.05
hours (02:20 to 07:23 UTC), the parts above in series but A0's sign-off
run, own checks and views, which ran beside the B0 ECO. With
signoff-01's 55 minutes from an empty build to the global route, a whole
``make signoff`` of this flow would take about 6.0 hours, within the 6.5 hours that release 1.0 allows;
that has not been run from an empty build.

Edits on the global route (``route-prep``)
------------------------------------------

The same as route-11's, with commit 1a10205's port-buffer move: the
clock-tree session split two leaves, moved four clock-gate subtrees,
removed four balance buffers and delayed five taps (3 cells added, 4
removed), and moved the buffers of three output ports to their pins
(output764 47.2 um to ahb_hrdata[10], output770 35.1 um to
ahb_hrdata[16], output785 50.0 um to ahb_hrdata[2]). The repair session
then took the estimate from setup -1.1 ps, fast-corner hold -15.8 ps and
41 pins over 150 ps (worst 183.9 ps) to setup +5.8 ps, hold +10.8 ps
(+23.2 ps slow) and no pin over 150 ps: 304 cells added, 29 resized, 25
swapped, 8 moved; SLVT 7.56% of cells.

Detailed route (``route``)
--------------------------

The stock ``detailed_route`` with no bound on its passes, 12 threads.
From reports/router_passes.txt (scripts/router_passes.py):

====  ==============  ==========  =======  ========
pass  kind            violations  minutes  peak GB
====  ==============  ==========  =======  ========
0     optimization    18,613      39.7     22.3
1     optimization    2,502       57.4     26.1
2     optimization    1,649       49.2     26.1
3     optimization    24          27.4     26.1
4     guides tiles    3           5.3      26.1
5     guides tiles    3           0.2      26.1
6     stubborn tiles  0           3.0      26.1
====  ==============  ==========  =======  ========

The passes took 182.2 minutes and the whole step 185.6 (route-11: 204.7
and 207.9). Pass 0's violations were 5,631 M2 end-of-line keep-out,
3,421 M2 and 2,398 M3 rechecks, 923 M3 metal spacing and 769 M2 shorts,
the same kinds as route-11's. The router's peak was 26.1 GB. A B0
trial's router beside it brought the machine to 46 of 47 GB in use with
no swap yet used, and was stopped at once (below).

Post-route round (``route-eco``)
--------------------------------

On the extracted parasitics of the router's result: setup +3.4 ps (slow),
hold +20.1 ps (slow) and +6.6 ps (fast), no pin over 150 ps. Both rounds
found every figure met and made no edit, so the router's database went
to the final stage as it was.

A0 sign-off (``signoff run signoff/scp.toml --record``)
-------------------------------------------------------

**SIGNOFF PASS scp: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record.** The run was made in a checkout with no
locked limits beside it, so lock was not applicable there; ``signoff lock`` in the project's own
checkout at commit 51f22b5 then gave LOCK PASS (0 of 3 locked files
missing or changed).

=======================================  ===================================
figure                                   result
=======================================  ===================================
setup WNS, func: slow / typical / fast   +3.4 / +179.4 / +259.4 ps, TNS 0
setup WNS, shift, slow                   +776.1 ps
hold WNS, func and shift: fast /         +9.2 / +15.3 / +20.1 ps
typical / slow
worst data-net transition: slow /        143.9 ps (an ICG enable) / 124.1 /
typical / fast                           125.8 ps, against 150 ps; no pin
                                         over
worst load capacitance                   9.7 fF against 23.0 fF
register clock-pin slew, typical         39.7 ps against 60 ps
port registers around the mean arrival   13.8 ps (func, slow) against 55.6
                                         ps; 26.7 ps in shift
routing                                  0 rule violations, 0 shorts, 0
                                         opens of 62,227 signal nets
DRC deck                                 0 markers judged (258 rules, on 46
                                         of the die's 228 windows, as the
                                         sign-off command draws them);
                                         26,124 markers in 16 rules that
                                         stock blocks break too, which it
                                         does not judge
LVS                                      0 shorts, 0 opens of 62,229 nets
static IR drop                           VDD 2.90%, VSS 2.63% at 66.6 mW
cells, cell area, utilization            61,614 placed cells, 8,509.0 um2,
                                         60.69%
wire length, vias                        446,643 um, 685,562
=======================================  ===================================

Input-pin shorts inside wide AO and OA cells: scripts/pin_shorts.py on
the run's routing violations counts 0 of 0 shorts.

Own checks (scripts/own_checks.sh, beside B0): scan shift (16 chains),
reset, SLVT share (7.50% of cells), hold buffers (675, 0.81% of cell
area), utilization (60.69%) and the transition check at 150 ps (worst
143.9 ps slow, 125.8 ps fast) pass; the clock tree misses the plan's
targets at both corners: 44.5 ps of skew and 308.0 ps of insertion at the
slow corner, 38.4 and 192.4 ps at the fast (fifth attempt; route-11:
43.9 and 307.4 ps). 9 passed, 2 failed.

B0 (``make b0``, eco/b0.tcl of 51f22b5, eco/b0_vt.tcl of 5d38d4f)
-----------------------------------------------------------------

The checkout moved to commit 5d38d4f while B0's second round ran, so the
Vt session that followed it (eco/b0_vt.tcl) was 5d38d4f's, which also
meets setup by Vt swaps; eco/b0.tcl is the same in both commits. B0 read
A0's final database and its parasitics, with 10 ps of hold uncertainty
and the 110 ps transition limit (constraints/b0.sdc).

Round 1 (39 min): 475 pins on 109 nets over 110 ps at the start (A0's
worst 143.9 ps). It moved ten output-port buffers beside their pins
(ahb_hrdata[0], [1], [8], [11], [13], [14], [18], [19], [23], [25], 30.7
to 49.3 um) and buffered the nets ahead of them, resized 66 drivers, added
45 transition buffers and left 6 misses on its estimate; setup repair
kept the flops and the 937 drivers of nets within 20% of the limit; 119
cells added, 70 resized, 10 swapped, 40 moved. Its reroute destroyed the
wires of 242 of 361 changed nets (no clock net) and took the non-default
rule off the 557 nets that kept theirs (flow/eco_ndr.tcl): the router's
passes left 1,490, 72, 22 and 0 violations in 15.1, 13.1, 1.0 and 0.7
minutes (29.9 min in all, peak 22.9 GB). Extracted: setup -25.2 ps at 14
endpoints (the multiplier's carry-save registers; +9.1 ps on the round's
estimate), hold +4.2 ps fast, 60 pins on 6 nets over 110 ps (worst 134.1
ps).

Round 2 (32 min): one more port buffer moved (ahb_hrdata[12], 50.2 um,
with 4 buffers ahead of it), 2 drivers resized, 5 nets buffered (12
cells added, 4 resized, 6 swapped, 3 moved), wires of 14 of 26 nets
destroyed; the router left 130, 3 and 0 violations (28 min). Extracted:
setup -32.8 ps at the same 14 endpoints (+9.3 ps on the estimate), hold
+4.2 ps fast, 15 pins on 1 net over 110 ps (worst 116.0 ps).

So the rounds' setup repair, made where the changed nets have no
extracted parasitics, came out of each reroute 34 and 42 ps short on the
same multiplier paths: the weakness that 5d38d4f's Vt session answers.
The Vt session (no reroute): 2 swaps on the slow net, then 7 kept of 11
tried setup swaps, setup -32.8 to +7.2 ps, hold unchanged, the one net at
114.3 ps.

B0 sign-off (``signoff run signoff/scp_b0.toml --record``): **SIGNOFF
FAIL scp_b0 (not signed off): 24 passed; failed: routing, drc, lvs; open:
electrical.** Routing, drc and lvs failed only on their stale rows in
signoff/pending ("nothing fails under the pending row: remove the row"):
0 router-rule violations, 0 shorts, 0 opens; 0 deck markers judged (26,125
in the 16 rules that the command does not judge); LVS 0 shorts and opens.
Those rows are removed. Electrical is open on one net:

=======================================  ===================================
figure                                   result
=======================================  ===================================
setup WNS, func: slow / typical / fast   +7.2 / +177.8 / +259.6 ps, TNS 0
hold WNS at 10 ps of uncertainty: fast   +4.2 / +9.9 / +16.3 ps
/ typical / slow
transition: slow / typical / fast        109.8 / 108.1 / 114.3 ps against
                                         110 ps: 14 pins over at the fast
                                         corner, all on net23294
register clock-pin slew, typical         39.8 ps
static IR drop                           VDD 2.90%, VSS 2.63% at 66.6 mW
frozen ports, pins, outline, tree,       kept (frozen: 6 of 6 pass)
logic
cells, cell area, utilization            61,745 placed cells, 8,524.1 um2,
                                         60.76%
=======================================  ===================================

net23294 and its driver are B0's own. In A0 the 30 loads (B inputs of
NAND2x1 and OR2x2 cells, spread over x 80 to 91 um and y 49 to 57 um)
sat on net17566 at up to 131.9 ps. Round 1's transition repair buffered
net17566 by the resizer's repair_net ("net17566 repaired with 1
buffers"), which put one BUFx16f (wire23305) ahead of all 30 loads, 6 to
17 um east of them. The new net had no parasitics until the round's
reroute and extraction, so the round's estimate took it as met; extracted,
it read 134.1 ps. In round 2 its driver was already the largest buffer,
and the repair named in the log is of net23231, the net ahead of that
buffer (one more buffer), which left the 30 loads behind one buffer at
116.0 ps; the Vt session's swaps took it to 114.3 ps. OpenSTA's
report_net gives the net 19.4 to 29.2 fF, 7.7 fF of it wire. The wire's
resistance is the same at every corner (sign-off reads the same wire
capacitance at slow and fast), and the fast corner, with the larger pin
loads at the far end (a NAND2x1 B input reads 0.51 to 0.92 fF), reads
the far pins slowest. The fix to make is to split such a net's loads
over buffers placed near them (eco_split_loads, groups of up to 12)
rather than to put one buffer ahead of them, since a net made by the
round is judged on an estimate that has no wire; it is not yet made.

Own checks on B0 (scripts/own_checks.sh --slew-limit 110): cells added
0.21% and moved 0.07% of A0's (limits 3% and 2%), hold buffers 677 (0.81%
of cell area), SLVT 7.53%, scan shift, reset and utilization pass; the
transition check fails at the fast corner on the same 14 pins (114.3 ps;
0 over at slow, worst 109.8 ps), and the clock tree misses the plan's
targets (45.3 / 308.7 ps slow, 38.7 / 192.7 ps fast).

The release runs were not made, since B0 is not SIGNOFF PASS.
