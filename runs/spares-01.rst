spares-01: A0 and B0 with spare cells in the base layers
=========================================================

``make signoff-resume NUM_CORES=8`` on 2026-12-22 and 23, in a copy of the
working tree of commit 3816a76 with the spare-cell step (flow/spares.tcl in
the placement stage, after the placement checks), the scan order step that
counts the spare flops apart and the hold-buffer step that leaves the spares
out. Synthesis and the floorplan were taken from release 1.0's build by their
stamps (inputs unchanged); every stage from placement on ran again. Thread
counts as release 1.0's: flow steps 8, router and post-route round 14, B0
ECO 9. Other work ran on the machine beside it (up to 11 more threads), so
the wall times are longer than an idle machine's. Memory in use peaked at
40.2 GB (01:22, the B0 ECO beside A0's sign-off run and other work).

The copy held the own-check scripts of release 1.0, which count the spare
flops as scan flops, so its own checks failed (scan_shift: "the record names
8335 flops, the netlist holds 8423 scan flops") and the make did not start
B0's release run. The own checks that count the spares apart were then run on
the same databases, outside the make.

Verdicts
--------

- **SIGNOFF PASS scp: 27 passed** (A0's sign-off run, ``--record``);
- **SIGNOFF PASS scp: 28 passed** (A0's release run, ``--release``,
  record compared);
- **SIGNOFF PASS scp_b0: 28 passed** (B0's sign-off run, ``--record``;
  frozen 6 of 6).

The lock was not compared, because the copy had no lock to compare with (N/A
in all three runs). B0's release run was not made.

Spare cells
-----------

The step placed 44 islands of 34 cells, 1,496 cells and 157.8 um2, which is
1.97% of the 8,030.0 um2 of other cells at global placement. The grid gave
40 islands, the column along the east strip and the island beside the AHB
slave's state register brought the rest, and one was added at the south edge
between the address queue and the cache row, 31.6 um from the nearest
island. The farthest point of the standard-cell area lies 19.7 um from an
island's centre, channels and the east strip aside; the farthest point of the
strip lies 25.4 um from one.

::

  spares: (141.1, 1.1) is 31.6 um from the nearest island, one added
  spares: 44 islands, 1496 cells, 157.8 um2, 1.97% of 8030.0 um2 of standard cells,
    farthest point 19.7 um from an island (east strip 25.4 um)
  scan_order: 8335 scan flops in the chains, 88 spare flops outside them
  PASS spare_check: 1496 of 1496 spare cells in 44 islands, 0 used, 157.8 um2, 1.82% of 8691.1 um2 of standard cells
  PASS spare_check: 1496 of 1496 spare cells in 44 islands, 0 used, 157.8 um2, 1.81% of 8711.8 um2 of standard cells

The last two lines are scripts/spare_check.py on A0's and B0's final
databases: every spare kept its master, place, orientation and fixed status,
its inputs on its island's tie-low nets and its outputs open, so the repairs,
the tree, the scan stitch and B0's ECO neither moved, resized, removed nor
used any. B0's ECO count finds 0 spares added, removed, resized or moved.

Cost against release 1.0
------------------------

=======================================  ======================  ======================
figure                                   signoff-03              spares-01
=======================================  ======================  ======================
placed WNS (3_report, slow)              -24.7 ps                -27.3 ps
global route wire length                 595,730 um              600,765 um
route-prep setup / hold                  +3.9 / +12.0 ps         +4.9 / +12.1 ps
router passes (violations)               17,029 / 2,059 /        17,067 / 2,152 /
                                         1,289 / 25 / 4 / 4 / 0  1,116 / 24 / 3 / 2 /
                                                                 2 / 0
router time, peak memory                 53.3 min, 25.9 GB       58.0 min, 27.0 GB
post-route round                         no edit                 1 driver resized
                                                                 (one net at 154.8 ps)
A0 cells, spares apart                   61,904                  61,849 and 1,496 spares
A0 cell area, spares apart               8,545.0 um2             8,533.3 and 157.8 um2
A0 utilization (cells and macros)        60.86%                  60.81%, 61.54% with
                                                                 the spares
A0 setup WNS slow, TNS                   +3.0 ps, 0              +7.6 ps, 0
A0 hold fast, func / shift               +9.2 / +6.0 ps          +9.8 / +9.8 ps
A0 worst transition slow / typ / fast    146.9 / 133.0 /         141.4 / 124.4 /
                                         131.7 ps                126.5 ps
A0 clock tree slow, skew / insertion     59.6 / 337.8 ps         64.4 / 332.0 ps
B0 setup WNS slow, TNS                   +3.8 ps, 0              +8.1 ps, 0
B0 hold fast (10 ps), func / shift       +4.2 / +1.9 ps          +4.9 / +4.9 ps
B0 worst transition slow / typ / fast    109.9 / 104.2 /         109.9 / 103.6 /
                                         106.6 ps                108.1 ps
B0 cells added, resized, moved           164, 94, 52             176, 89, 48
IR drop VDD / VSS                        2.88 / 2.61%            2.88 / 2.61%
routing, deck, LVS                       0, 0, clean             0, 0, clean
=======================================  ======================  ======================

The spares cost 1.8% of the cell area and 0.7 points of utilization, and
2.6 ps of placed slack, which the tree's and the global route's repairs took
back. Setup at sign-off came out 4.6 ps better than release 1.0's, a
different placement rather than a gain from the spares.

Wall times
----------

======================  ==========  ==========
part                    signoff-03  spares-01
======================  ==========  ==========
placement               350 s       374 s
clock tree              157 s       177 s
global route            623 s       494 s
route-prep              135 s       142 s
detailed route          3,271 s     3,572 s
post-route round        129 s       781 s
final stage             174 s       227 s
A0 sign-off run         1,302 s     1,406 s
B0 ECO                  1,971 s     2,202 s
A0 release run          1,270 s     1,294 s
B0 sign-off run         640 s       712 s
======================  ==========  ==========

The post-route round rerouted after its resize (the router's incremental
passes), which release 1.0's round did not need.

What was not checked
--------------------

- The lock, in the copy (compared in the project's checkout by ``make test``).
- B0's release run, held back by the own checks of the copy.
- A single ``make signoff`` from an empty build with the spares: this run
  took synthesis and the floorplan from release 1.0's build.
