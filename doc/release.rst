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

Release 1.0 is not made. ``make signoff`` has run once (run signoff-01,
runs/signoff-01.rst, from commit 08fea2d through detailed routing and commit
c20f66f from the closing stage on), and A0's sign-off run gave SIGNOFF OPEN
(not signed off), with routing, DRC and LVS open, and B0's gave SIGNOFF
OPEN as well. The flow has changed since: the closing edits are made on the
global route and the stock router runs to its end. Its first run, route-11
(runs/route-11.rst, commit 8af0fc1 on signoff-01's global route), left a
clean layout (0 router-rule violations, 0 deck markers, no LVS short or
open) but failed sign-off on one output port over the transition limit,
which commit 1a10205 addresses; no ``make signoff`` has run with this flow.
The release runs (``signoff run --release``) were therefore not made, no
revision is released, and the repository carries no v1.0 tag.

What a user of the two databases gets today:

* A0 (route-11): setup +8.0 ps and hold +8.5 ps at sign-off, clock slew,
  IR drop, power, equivalence, the bench on the final netlist, routing,
  DRC and LVS pass; the output port ahb_hrdata[16] reaches 203.6 ps against
  the 150 ps limit. The clock tree misses the plan's 30 ps of skew and
  300 ps of insertion (43.9 and 307.4 ps at the slow corner, own check),
  which sign-off, timing the propagated tree, does not judge.
* B0 has not been made on route-11's database. Its last run (signoff-01,
  on signoff-01's A0) gave SIGNOFF OPEN with 24 groups passing; setup
  +5.6 ps and hold +2.1 ps at 10 ps of uncertainty, 0.22% of cells added
  and 0.16% moved, but 2 pins over its 110 ps transition limit and that
  A0's routing, DRC and LVS faults with one short of its own.

The figures of each revision and the runs that made them are in the
README's tables.
