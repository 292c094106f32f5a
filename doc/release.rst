Schwerin-SCP release notes
==========================

Release 1.2
-----------

Release 1.2 hands off the three revisions of release 1.1, A0, B0 and B1,
built from the RTL with three mends of the interface, and laid out again.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Vector output (*Schwerin-SCP interface*, section *Vector output*): a
  credit returned on ``vec_credit`` is used from the next cycle on, and
  CREDITS reads the count with an instruction that is leaving in that
  cycle.
* Configuration registers: QUEUE_HEAD_PC and QUEUE_HEAD_TAG take every field
  from the instruction that bit 31 reports, also in the cycle after an
  instruction is written to an empty vector queue.
* AHB-domain reset: the slave's reset asserts at the fall of ``hresetn``
  and is released through the synchronizer, so that the slave takes nothing
  from the bus once ``hresetn`` has fallen.
* B0's and B1's hand-off SDC, timing models and timing reports are made
  with B0's constraints, 10 ps of hold uncertainty and the 110 ps transition
  limit (*Schwerin-SCP integration notes*, section *Hand-off views*).
* Flow (*Schwerin-SCP plan*, sections *Clock tree* and *Routing and
  closure*): a slow net of the clock tree gets a relay buffer at its far
  sinks in the clock-tree stage and again on the global route, and
  route-prep repairs setup and hold a second time where its new buffers
  come out slow once routed.
* B1's stage (*Schwerin-SCP plan*, section *Metal-only change, B1*) ends
  with transition rounds that give a data net over the limit a spare
  buffer, in metal alone, and route the changed nets again.

B1's change (a write to a read-only register answers ERROR) is release
1.1's, carried onto the new files by eco/b1.patch.

Revisions
~~~~~~~~~

The revisions, databases and sign-off configurations are those of release
1.1 (below); A0 is the RTL at commit f2baad1 through the flow at commit
8d6c842, B0 the ECO on it, and B1 the metal-only change on B0 through the
B1 stage at commit d9d7735.

Release commit and runs
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is made from commit d9d7735, by two runs in one checkout's
build/, at the release's thread counts (8; the router and the post-route
round 14; B0 9; B1 4):

* signoff-06 (runs/signoff-06.rst): A0's stages one by one from
  2026-12-23 22:27 to 2026-12-24 02:46 UTC, with two routes of earlier flow
  states stopped on the way; ``make signoff-resume`` at commit 8d6c842
  took them by their stamps and made A0's sign-off and release runs, the
  B0 ECO, B0's sign-off run, the own checks and views of A0 and B0, from
  03:10 to 04:42 UTC; B0's release run was made by hand after it, with the
  recipe's command. The inputs of A0's and B0's stages are the same at
  d9d7735 as at 8d6c842.
* signoff-07 (runs/signoff-07.rst): the B1 stage at commit d9d7735 on
  signoff-06's B0 database (06:42 to 07:59 UTC on 2026-12-24), B1's
  sign-off run, own checks and views, and B1's release run.

No ``make signoff`` from an empty build/ on a clean clone was completed for
this release: one was started on a clean clone of d9d7735 and its detailed
router was killed for lack of memory beside the B1 stage (signoff-07). The
tag v1.2 marks the commit that records the runs; it differs from d9d7735
only in the README, the documents in doc/, the layout picture and runs/.

Verdicts:

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off run (``--record``)
     - release run (``--release``)
   * - A0
     - SIGNOFF PASS scp, 28 passed (signoff-06, 22.4 min)
     - SIGNOFF PASS scp, 29 passed, lock and record compared (signoff-06,
       26.0 min)
   * - B0
     - SIGNOFF PASS scp_b0, 29 passed (signoff-06, 13.9 min)
     - SIGNOFF PASS scp_b0, 30 passed, lock and record compared
       (signoff-06, by hand, about 16 min)
   * - B1
     - SIGNOFF PASS scp_b1, 29 passed (signoff-07, 10.9 min)
     - SIGNOFF PASS scp_b1, 30 passed, lock and record compared
       (signoff-07, by hand, 11.0 min)

What a user of the three databases gets:

* A0 (signoff-06): setup WNS +8.5 ps (func, slow corner; TNS 0), hold +4.1
  ps (func and shift) at the fast corner, worst transition 145.3 / 134.4 /
  138.4 ps (slow / typical / fast, clock pins included) against 150,
  clock-pin slew 42.6 ps, port skew 25.6 ps against 55.6, IR drop 2.85% /
  2.59%, routing (0 rule violations, 0 shorts, 0 opens), DRC (0 markers
  judged) and LVS (0 shorts, 0 opens) clean; 8,891.5 um2 of standard cells,
  the 1,496 spares' 157.8 um2 among them, 62.48% of the core; hold buffers 1.02% of
  cell area; 67.2 mW on the workload; the path from ``vec_credit`` 335.0
  ps against the plan's 450.
* B0 (signoff-06): setup WNS +5.1 ps, hold at 10 ps of uncertainty +5.0 ps
  (func and shift) at the fast corner, worst transition 109.9 / 104.4 /
  107.3 ps against 110, 0.25% of cells added and 0.08% moved, every spare
  unchanged, the frozen table kept, routing, DRC and LVS clean.
* B1 (signoff-07): B0's timing (setup +5.1 ps, hold +5.0 ps, worst
  transition 109.9 / 104.4 / 107.3 ps), 16 spares used (the 15 of the
  decode and one BUFx4f of the transition round, which took 6 of the 7
  loads of net ``_008147_``), 0 cells added, moved, resized or removed,
  ports, pins, outline, clock tree and base layers kept against B0,
  routing, DRC and LVS clean; B1's bench passes at one bundle and one
  vector instruction a cycle.

Listed miss (own check, not a sign-off item): the clock tree misses the
plan's 30 ps of skew and 300 ps of insertion, with 55.4 and 329.3 ps at the
slow corner on A0 (41.7 and 197.1 ps fast; 55.9 and 329.6 ps on B0 and
B1). Sign-off times the propagated tree with OCV and passes. The other open
items are listed in the README.

Release 1.1
-----------

Release 1.1 hands off three revisions of the block: A0 and B0 rebuilt with
spare cells in their base layers, and B1, the first functional change after
release, made in metal alone on B0's final database. It is made as release
1.0 was, by ``make signoff`` from an empty build/ on a clean checkout, which
now also makes B1 (its sources, its synthesis for the equivalence check, the
metal-only stage, its own checks, views and sign-off run) and orders the
sign-off runs so that none reads runs/signoff.csv while another writes it:
A0's record run, A0's release run beside the B0 and B1 stages, B0's record
run, B1's record run, then B0's and B1's release runs side by side once
every verdict is SIGNOFF PASS and every own check and view has passed.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* Spare cells (*Schwerin-SCP plan*, section *Spare cells*): 44 islands of 34
  fixed LVT cells on a 20 um grid, inserted by the placement stage after its
  checks, with inputs on tie cells, outputs open and the spare flops off the
  clock tree and the scan chains. By master: NAND2x1 176, NOR2x1 176, INVx2
  176, AOI21x1 88, OAI21x1 88, AOI22x1 88, AO22x1 88, BUFx2 88, BUFx4f 88,
  HB2xp67 88, HB4xp67 88, SDFHx1 88, TIELOx1 132, TIEHIx1 44: 1,496 cells,
  157.8 um2, 1.82% of A0's cell area. Every point of the standard-cell area
  lies within 19.7 um of an island, except the east strip of the output
  stage (25.4 um), which holds none by the plan.
* B1's function (*Schwerin-SCP interface*, section *Configuration
  registers*): a write transfer to a read-only register completes with the
  two-cycle ERROR response and has no effect. A0 and B0 keep release 1.0's
  behaviour. The change is a patch (eco/b1.patch) to the RTL, the reference
  model, the test cases and the vectors, applied to a copy under build/b1.
* B1's layout (*Schwerin-SCP plan*, section *Metal-only change, B1*): the
  read-only decode is built from 15 spares of the island beside the AHB
  slave and joined to the slave's decode of bad transfers, rewired and
  rerouted in the incremental flow; no cell is added, moved, resized or
  removed.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - revision
     - what it is
     - database
     - sign-off configuration
   * - A0
     - the RTL frozen at commit 0e69968 through the committed flow, with the
       spare cells inserted at placement
     - ``build/flow/results/asap7/scp/base/6_final.odb`` and ``6_final.gds``
     - ``signoff/scp.toml``
   * - B0
     - the ECO on A0's final database: 10 ps of hold uncertainty and a 110 ps
       limit on data-net transition, with floorplan, macros, pins, clock
       tree, flops and spares kept
     - ``build/b0/scp_b0.odb`` and ``scp_b0.gds``
     - ``signoff/scp_b0.toml``
   * - B1
     - the metal-only change on B0's final database: a write to a read-only
       register answers ERROR; base layers, fill included, kept
     - ``build/b1/scp_b1.odb`` and ``scp_b1.gds``
     - ``signoff/scp_b1.toml`` (frozen against B0's final database;
       equivalence against B1's synthesis, rtl against B1's RTL)

Release commit and run
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is made from commit 0a35498, by run signoff-04
(runs/signoff-04.rst): ``make signoff`` from an empty build/ on a clean
clone of that commit, nothing edited or copied in, on 2026-12-23 from
05:15:23 to 08:16:56 UTC (3 h 1.6 min). The tag v1.1 marks the commit that
records the run; it differs from 0a35498 only in the README, the documents
in doc/, the layout picture and its drawing script, and runs/, so its flow,
constraints, RTL, patch and sign-off configurations are those of the
release commit.

Verdicts, all from that one run:

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off run (``--record``)
     - release run (``--release``)
   * - A0
     - SIGNOFF PASS scp, 28 passed (22.8 min)
     - SIGNOFF PASS scp, 29 passed, lock and record compared (21.9 min)
   * - B0
     - SIGNOFF PASS scp_b0, 29 passed (10.0 min)
     - SIGNOFF PASS scp_b0, 30 passed, lock and record compared (13.3 min)
   * - B1
     - SIGNOFF PASS scp_b1, 29 passed (10.0 min)
     - SIGNOFF PASS scp_b1, 30 passed, lock and record compared (13.3 min)

What a user of the three databases gets (signoff-04):

* A0: setup WNS +7.6 ps (func, slow corner; TNS 0), hold +9.8 ps (func and
  shift) at the fast corner, worst transition 141.4 / 124.4 / 126.5 ps
  (slow / typical / fast) against 150, clock-pin slew 42.5 ps, IR drop
  2.88%, routing (0 rule violations, 0 shorts, 0 opens), DRC (0 markers
  judged) and LVS (0 shorts, 0 opens) clean; 61,849 cells and 8,533.3 um2
  besides 1,496 spares of 157.8 um2, 61.54% of the core with the spares;
  hold buffers 0.83% of cell area.
* B0: setup WNS +8.1 ps, hold at 10 ps of uncertainty +4.9 ps (func and
  shift) at the fast corner, worst transition 109.9 / 103.6 / 108.1 ps
  against 110, 0.28% of cells added and 0.08% moved (176 added, 89 resized,
  48 moved), every spare unchanged, the frozen table kept, routing, DRC and
  LVS clean.
* B1: B0's timing at the slow corner and at hold (setup +8.1 ps, hold +4.9
  ps, worst transition 109.9 / 103.6 / 108.1 ps), 15 spares used (NOR2x1 4,
  NAND2x1 2, AO22x1 2, AOI21x1 2, OAI21x1 2, AOI22x1 1, INVx2 2), 30 nets
  changed and 33 rerouted by sign-off's count, 0 cells added, moved,
  resized or removed, ports, pins, outline, clock tree and base layers kept
  against B0, routing, DRC and LVS clean; B1's bench (11 runs, among them
  one that writes every read-only register of every present context)
  passes at one bundle and one vector instruction a cycle.

Release 1.0 still builds from its tag: ``.ci/run`` on a clean clone at v1.0
(commit 4bf8784) gave 5 passed, 0 failed.

Listed miss (own check, not a sign-off item): the clock tree misses the
plan's 30 ps of skew and 300 ps of insertion, with 64.4 and 332.0 ps at the
slow corner on A0 (49.0 and 205.0 ps fast; 63.9 and 331.5 ps on B0 and B1).
The best routed figure stays route-11's 43.9 and 307.4 ps; what limits it
is written under release 1.0 below. Sign-off times the propagated tree with
OCV and passes. The other open items are listed in the README.

Release 1.0
-----------

Release 1.0 is the hand-off of the two revisions of the block, A0 and B0, to
chip integration. A release is made by ``make signoff`` from an empty build/
on a clean checkout: it builds A0 from the RTL to its final database and
GDS, B0 by the ECO on A0's final database, the hand-off views of both
(*Schwerin-SCP integration notes*, section *Hand-off views*), runs the
sign-off command and the project's own checks on each, and runs
``signoff run --release`` for each revision: A0's as soon as A0's sign-off
run ends with SIGNOFF PASS, B0's once both sign-off runs do and every own
check and view has passed (an own check's listed miss, in
scripts/own_misses.txt, does not hold it back); otherwise it writes the
reason to build/signoff/times.txt.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - revision
     - what it is
     - database
     - sign-off configuration
   * - A0
     - the RTL frozen at commit 0e69968 through the committed flow: synthesis,
       floorplan, placement, clock tree, global routing, the closing edits
       on the global route, the stock detailed router run to its end, the
       post-route round, fill and the final stage
     - ``build/flow/results/asap7/scp/base/6_final.odb`` and ``6_final.gds``
     - ``signoff/scp.toml``
   * - B0
     - the specification's late change, made by the ECO in eco/ on A0's
       final database: 10 ps of hold uncertainty and a 110 ps limit on
       data-net transition, with floorplan, macros, pins, clock tree and
       flops frozen
     - ``build/b0/scp_b0.odb`` and ``scp_b0.gds``
     - ``signoff/scp_b0.toml``

Release commit and run
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is made from commit f27a748, by run signoff-03
(runs/signoff-03.rst): ``make signoff NUM_CORES=8`` from an empty build/
on a clean checkout of that commit, nothing edited or copied in, on
2026-12-22 from 17:33:47 to 20:03:40 UTC (2 h 29.9 min). The tag v1.0 marks
the commit that records the run; it differs from f27a748 only in the
README, this note and runs/, so its flow, constraints, RTL and sign-off
configurations are those of the release commit.

Verdicts, all from that one run:

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off run (``--record``)
     - release run (``--release``)
   * - A0
     - SIGNOFF PASS scp, 28 passed (21.7 min)
     - SIGNOFF PASS scp, 29 passed, lock and record compared (21.2 min)
   * - B0
     - SIGNOFF PASS scp_b0, 29 passed (10.7 min)
     - SIGNOFF PASS scp_b0, 30 passed, lock and record compared (11.4 min)

What a user of the two databases gets (signoff-03; every figure equals
signoff-02's):

* A0: setup WNS +3.0 ps (func, slow corner; TNS 0), hold +9.2 ps (func)
  and +6.0 ps (shift) at the fast corner, worst transition 146.9 / 133.0
  / 131.7 ps (slow / typical / fast) against 150, clock-pin slew 51.2 ps,
  IR drop 2.88%, routing, DRC and LVS clean; 61,904 cells, 8,545.0 um2,
  60.86% of the core; hold buffers 0.91% of cell area.
* B0: setup WNS +3.8 ps, hold at 10 ps of uncertainty +4.2 ps (func) and
  +1.9 ps (shift) at the fast corner, worst transition 109.9 / 104.2 /
  106.6 ps against 110, 0.26% of cells added and 0.08% moved, hold buffers
  0.91% of cell area, the frozen table kept, routing, DRC and LVS clean.

Listed miss (own check, not a sign-off item): the clock tree misses the
plan's 30 ps of skew and 300 ps of insertion, with 59.6 and 337.8 ps at the
slow corner on A0 (48.2 and 210.6 ps fast). The best routed figure was
route-11's 43.9 and 307.4 ps at the placement density of 0.62. What limits
it: the tree is balanced on a wire estimate, while after routing the
register tree's and the clock-gate tree's branches come out early by
different amounts (cts-trial-03), so no single wire model balances both;
the lower density that lets the router finish spreads the sinks further.
Sign-off times the propagated tree with OCV and passes. The other open
items are listed in the README.
