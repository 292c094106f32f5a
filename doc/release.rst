Schwerin-SCP release notes
==========================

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
