Schwerin-SCP release notes
==========================

Release 1.0
-----------

Release 1.0 is the hand-off of the two revisions of the block, A0 and B0, to
chip integration. A release is made by ``make signoff`` from an empty build/
on a clean checkout: it builds A0 from the RTL to its final database and
GDS, B0 by the ECO on A0's final database, the hand-off views of both
(*Schwerin-SCP integration notes*, section *Hand-off views*), runs the
sign-off command and the project's own checks on each, and then runs
``signoff run --release`` for each revision. It makes the release runs only
when both sign-off runs end with SIGNOFF PASS and every own check and view
has passed; otherwise it writes the reason to build/signoff/times.txt and
makes none.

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

Status
~~~~~~

Release 1.0 is not made. ``make signoff`` has run once from an empty
build (run signoff-01, runs/signoff-01.rst, with an older flow). With the
present flow, run route-12 (runs/route-12.rst, ``make signoff-resume`` of
commit 51f22b5, with B0's last session of 5d38d4f, on signoff-01's global
route) gave SIGNOFF PASS for A0 and SIGNOFF FAIL for B0, which misses the
110 ps transition limit on one net (its routing, DRC and LVS failed only
on stale pending rows, since removed). The release runs (``signoff run
--release``) were therefore not made, no revision is released, and the
repository carries no v1.0 tag.

What a user of the two databases gets today:

* A0 (route-12), signed off: setup +3.4 ps and hold +9.2 ps at their
  worst corners, worst transition 143.9 ps against 150, clock slew 39.7
  ps, IR drop 2.90%, routing, DRC and LVS clean. The clock tree misses
  the plan's 30 ps of skew and 300 ps of insertion (44.5 and 308.0 ps at
  the slow corner, own check, fifth attempt), which sign-off, timing the
  propagated tree with OCV, passes.
* B0 (route-12), not signed off: setup +7.2 ps and hold +4.2 ps at 10 ps
  of uncertainty, 0.21% of cells added and 0.07% moved, the frozen table
  kept, routing, DRC and LVS clean, and 14 pins of one net at 114.3 ps at
  the fast corner against its 110 ps transition limit.

The figures of each revision and the runs that made them are in the
README's tables.
