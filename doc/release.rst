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
       floorplan, placement, clock tree, global and detailed routing, the
       closing stage on the routed database, fill and the final stage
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

Release 1.0 is not made. ``make signoff`` has run once (run signoff-01,
runs/signoff-01.rst, from commit 08fea2d through detailed routing and commit
c20f66f from the closing stage on), and A0's sign-off run gave SIGNOFF OPEN
(not signed off): 24 groups pass, and routing (941 router-rule violations),
DRC (212 deck errors on the windows judged) and LVS (1 short) are open in
signoff/pending after their fourth attempt, and B0's gave SIGNOFF OPEN as
well. The release runs (``signoff run --release``) were therefore not made,
no revision is released, and the repository carries no v1.0 tag.

What a user of the two databases gets today:

* A0 (signoff-01): setup, hold, transition, clock slew, IR drop, power,
  equivalence, the bench on the final netlist and every other sign-off
  group pass; the layout has the routing, DRC and LVS faults above, all on
  M2 to M5 of the block's own signal routing.
* B0 (signoff-01, on that A0): SIGNOFF OPEN with 24 groups passing; setup
  +5.6 ps and hold +2.1 ps at 10 ps of uncertainty, 0.22% of cells added
  and 0.16% moved, but 2 pins over its 110 ps transition limit and A0's
  routing, DRC and LVS faults with one short of its own.

The figures of each revision and the runs that made them are in the
README's tables.
