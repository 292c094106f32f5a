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

Status
~~~~~~

Release 1.0 is not yet made, and the repository carries no v1.0 tag. Run
signoff-02 (runs/signoff-02.rst; its flow is that of commit fa4a5c9) was
``make signoff`` from an empty build, 1 h 58 min to B0's verdict. It gave
SIGNOFF PASS for A0 and SIGNOFF FAIL for B0 on a stale pending row alone;
with the row removed, B0's sign-off run on the same build gave SIGNOFF
PASS, and the release runs of both revisions, made after it on that
build, gave SIGNOFF PASS (scp 29 passed, scp_b0 30 passed). The release is
made by one ``make signoff`` of the present commit that gives all four by
itself.

What a user of the two databases of signoff-02 gets:

* A0, signed off: setup +3.0 ps and hold +6.0 ps at their worst corners,
  worst transition 146.9 ps against 150, clock slew 51.2 ps, IR drop
  2.88%, routing, DRC and LVS clean. The clock tree misses the plan's 30
  ps of skew and 300 ps of insertion (59.6 and 337.8 ps at the slow
  corner, own check, listed miss after its sixth attempt), which sign-off,
  timing the propagated tree with OCV, passes.
* B0, signed off: setup +3.8 ps and hold +1.9 ps at 10 ps of uncertainty,
  worst transition 109.9 ps against 110, 0.26% of cells added and 0.08%
  moved, hold buffers 0.91% of cell area, the frozen table kept, routing,
  DRC and LVS clean.

The figures of each revision and the runs that made them are in the
README's tables.
