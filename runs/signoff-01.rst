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

Sign-off, own checks, views and B0
----------------------------------

After the final stage (7.5 minutes), A0's sign-off run (4 jobs), its own
checks and its views started at 16:17 UTC beside the B0 ECO (9 threads).
Their results are not part of this record yet.
