route-10: the router's view of held wires, and a pass schedule of its own
=========================================================================

Route-09's sign-off run found 925 router-rule violations, 895 of them on the
1,259 nets that the closing stage had rerouted with every other wire held as a
special wire, while the router had reported 18 at the end of that step. This
run measured what the router's checker sees on route-09's closing-stage
database (5_2_route.odb, before fill), tried the router's single-pass
commands on it, and routed its cells again from their guides with a pass
schedule of its own. The schedule did not converge and was stopped, and the flow
keeps the stock router step. OpenROAD 26Q2, 8 threads for the checks and 14
for the routing, alone on the machine.

The router's checker on the closing stage's result
--------------------------------------------------

``drt::check_drc`` over the whole die, on the database's own 0.57 um
routing grid (sign-off tiles the die itself and leaves out the false markers
at its tiles' edges, so it counts fewer):

=====================================================  =======  ==========
session                                                markers  check time
=====================================================  =======  ==========
every wire a regular wire, as signed off               1,703    322 s
the same, with the wires of every net not named in a   2,217    339 s
marker held as special wires, as the closing stage
holds them
=====================================================  =======  ==========

The first session's markers were 789 corner spacing (509 on M3, 280 on M2),
643 end-of-line keep-out (303 M2, 211 M3, 95 M4, 34 M5), 116 metal spacing,
69 end-of-line spacing and 22 minimum width on M3, among others. The
checker's session peaked at about 43 GB, so it cannot run beside a router.

With the held wires the checker finds the same violations and more. The
closing stage's router steps, which hold the same wires, had reported 18
(first round, after its eighth pass), 1 (clock-tree edits), 0, 0 and 3
(fourth round) in the tiles that they worked. The router's passes therefore do not count every
rule between a net that they route and a held wire that the checker counts.
Which rules the passes leave out has not been traced inside the router.

The router's single passes
--------------------------

``detailed_route -single_step_dr`` prepares the router and leaves each pass to
``drt::step_dr``, with the size and offset of its tiles, its costs and its
rip-up mode.

- A pass that rips up only the nets in violations did nothing (0 s a pass)
  after ``drt::check_drc`` had found 1,703 markers: such passes take their
  violations from the router's own earlier passes, not from the checker.
- With the wires of the 1,522 nets named in the markers removed, the
  incremental mode (mode 3) had worked 10% of the tiles after 7.6 minutes
  (0 violations counted), about the time of a full pass at 8 threads. It
  was stopped.

So a routed database cannot be repaired in one session by passes over its
violations alone: the router first needs a pass over every tile.

Routing route-09's cells again with an own schedule
---------------------------------------------------

The cells and guides of route-09's closing-stage database were routed again
from their guides, every signal and clock wire removed first, in one session:
two passes that rip up every net (7-gcell tiles, offsets 0 and -2, 3 maze
iterations, route-shape cost 8, marker cost 0 and 32, decay 0.95), then
passes that rip up only the nets in violations (offsets 0 to -6, 8 maze
iterations, costs rising from 8/32 to 32/128). The aim was to replace the
stock step's two bounded passes and the closing stage's reroute of the nets
left in violations by one router session that sees every wire as its own.
The costs were set without the stock schedule's values at hand.

============================  ==================  ==================
pass                          route-10 (own)      route-08 (stock)
============================  ==================  ==================
first, every net              38,899 in 39.3 min  18,344 in 36.4 min
second, every net             20,988 in 64.7 min  2,207 in 52.5 min
third, nets in violations     17,762 at 50% of    .
                              the tiles after
                              23 min (stopped)
============================  ==================  ==================

The first two passes left twice and nine times the stock passes' counts on
nearly the same cells, and the passes over the violations worked nearly
every tile at about a full pass's pace. The run was stopped at 07:43 after
2 h 7 min, and the flow keeps the stock step (two passes) and the closing
stage. The script of this run is not committed.

What follows
------------

- The router's stock schedule is not exposed, and the held-wire reroute is
  blind to some rules against the held wires. Route-09 stays the best A0
  database, with routing, DRC and LVS in signoff/pending.
- A repair that the router sees in full needs a pass over every tile (about
  40 minutes at 14 threads here) before its passes over the violations. A
  stock ``detailed_route`` run to its end from the global route, with the
  closing stage's cell edits made before it rather than after, would avoid
  the held wires altogether; it costs the stock schedule's third pass and
  its later passes (route-06: 47 minutes for the third).
