Schwerin-SCP release notes
==========================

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
