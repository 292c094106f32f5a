density-01: placement density 0.56, judged before the detailed route
=====================================================================

A trial of a lower placement density, the change that route-11's tile
reading pointed at to shorten the detailed route (runs/route-11.rst:
router violations per 10 um tile rise with the tile's cell and pin
density). It ran on 2026-12-22 in a worktree of commit 51f22b5 with one
edit, ``PLACE_DENSITY = 0.56`` in flow/config.mk in place of 0.62 (not
committed), on signoff-01's synthesis (the stamps kept synthesis and
restarted from the floorplan), at 3 threads beside route-12's detailed
router. It stopped after route-prep: the router's first pass, where the
change is to be judged, has not run, since the machine's memory did not
allow a second router beside route-12's (see below).

Stage times at 3 threads: floorplan 1.9 min, placement 13.1, clock tree
6.8, global route 31.9, route-prep 6.5.

==========================================  ==============  ==============
figure                                      signoff-01      density-01
                                            (0.62)          (0.56)
==========================================  ==============  ==============
placed setup WNS / TNS, slow (estimate)     +7.0 / 0 ps     -24.7 / -332.5
                                                            ps
placed hold WNS (estimate)                  -5.0 ps         -6.3 ps
setup after the tree's repair (estimate)    +0.7 ps         +1.0 ps
global route overflow                       0               0
global route wire length                    583,800 um      595,730 um
setup / hold after the global route's       +0.1 / +10.0    +0.1 / +10.1
repair (estimate)                           ps              ps
route-prep: setup slow, hold fast, after    +5.8, +10.8 ps  +3.9, +12.0 ps
route-prep: pins over 150 ps before its     41 (worst       1 (198.6 ps)
repair                                      183.9 ps)
route-prep: cells added / resized /         304 / 29 / 25   285 / 39 / 69
swapped
SLVT share after route-prep                 7.56%           7.73%
==========================================  ==============  ==============

Tiles of 10 um with at least 20 um2 of free area (199 of them), read on
each run's global route before route-prep by an own script (cell area
and signal pins over the tile's free area, as scripts/violation_tiles.py
counts them):

=====================================  ==========  ==========
tiles                                  signoff-01  density-01
=====================================  ==========  ==========
mean cell density                      0.470       0.483
cells at 60 to 70% of free area        53          32
cells at 70 to 80% of free area        12          1
signal pins 15 to 17 per um2           74          42
signal pins 17 to 19 per um2           19          4
signal pins 19 per um2 and more        1           0
=====================================  ==========  ==========

With route-11's violations a tile by pin-density band (1.8, 6.1, 9.2,
16.1, 28.3 and 34.5 from the lowest band up), these tiles would carry
about 1,900 violations after the router's second pass against about
2,300 for signoff-01's placement, some 18% fewer: an estimate from one
run's rates, not a measurement. The placement lost 32 ps of placed
setup slack, which the tree's and the global route's repairs recovered
at the estimate; route-prep ended 1.9 ps of setup short of signoff-01's.

What follows: the router's first pass on this global route (about 40
minutes at 12 threads, alone on the machine) against route-12's 18,613
violations and 39.7 minutes, before the change is taken into the flow.
