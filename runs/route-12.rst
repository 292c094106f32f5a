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
==========================  ============  ================================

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
