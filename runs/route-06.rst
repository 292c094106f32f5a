route-06: the frozen RTL routed to GDS, and the first full sign-off run
======================================================================

The global-route database of route-04 (RTL of commit 0e69968, flow of commit
a66a563) was routed in detail at 14 threads, alone on the machine, with the
router bounded at three passes (``DETAILED_ROUTE_END_ITERATION=2`` given to
the flow on the command line, where the committed flow leaves the router's
default of 64). Fill, the final report and the GDS followed at 14 threads.
``signoff run signoff/scp.toml --record`` then ran in full (12 jobs) on a
checkout of commit 1dac7c6, whose RTL is that of commit 0e69968, and
scripts/own_checks.sh ran on the final database.

Detailed route
--------------

=========  ===========  ==============
pass       violations   time
=========  ===========  ==============
first      20,369       34 minutes
second     2,905        61 minutes
third      2,376        47 minutes
=========  ===========  ==============

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0     43      0     11      0     13      0      2
   EOL                  0    189      0     13      0     38      0      2      0      0      0
   Metal Spacing       38     50      0    339      0     29      0     13      0     15      0
   Recheck              5    184      0    116      0     11      0      0      0      0      0
   Short                0     74      2     52      0     25      0      2      0      0      0
   eolKeepOut           0    897      0     61      0    143      0      9      0      0      0

The router was still converging (-86% and then -18% a pass), but its passes
took about an hour each, so the block was finished with the 2,376 violations
left, which the sign-off run counts. The next route runs the router to its
end.

Figures
-------

==========================================  ===================================
figure                                      value
==========================================  ===================================
die                                         186.84 x 117.72 um, 21,994.8 um2
core                                        184.68 x 115.56 um, 21,341.6 um2
utilization at synthesis                    53.96% (cells and macros of the core)
utilization after routing                   60.45% (8,559.8 um2 of cells)
setup, func, slow corner (sign-off)         -2.2 ps, 3 of 17,491 endpoints, TNS -2.6 ps
hold, func and shift, fast corner           -5.1 ps, 1 endpoint (a scan link)
SLVT share                                  7.40% of cells
hold buffers                                626 (617 HB cells), 0.75% of cell area
clock insertion, skew, slow corner          309.9 ps, 53.6 ps (own check, SPEF)
clock insertion, skew, fast corner          189.5 ps, 39.8 ps
static IR drop (sign-off)                   VDD 2.90% (20.3 mV), VSS 2.63% (18.4 mV)
power on the workload                       66.4 mW
data nets over 110 ps at the slow corner    253, worst 185.0 ps
hold endpoints under 5 ps, fast corner      1 (-5.1 ps)
==========================================  ===================================

The hold margin's estimate against extraction was read here as well: of the
8,109 endpoints with under 30 ps of estimated hold slack (placement
parasitics on the global-route database), the extracted slack was lower by
3.9 ps at the 1st percentile and 1.4 ps at the 5th (doc/plan.rst).

Sign-off
--------

The verdict was SIGNOFF FAIL, with 22 groups passed, six failed and six not
applicable:

::

   PASS  lock, placement, size, grid, structure, design, bench, coverage,
         macros, crossings, equiv, parasitics, corners, power, ir, rtl,
         gatesim (20 of 20), exceptions, constrained, sdc, mutants, goals
   FAIL  electrical   10 of 13 items passed
   FAIL  slack        33 of 36 items passed
   FAIL  lvs          6 of 7 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  drc          3 of 10 items passed
   FAIL  routing      3 of 26 items passed
   N/A   frozen, antenna, rebuilt, levels, faults, record (first record)
   SIGNOFF FAIL scp (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical

Its figures are in runs/signoff.csv. The own checks passed the scan shift
through all 16 chains (8,335 flops), the four-state reset check, the SLVT
share, the hold-buffer share and utilization, and failed the clock tree at
both corners. Every miss is listed in signoff/pending, one row each:

- slack: setup -2.2 ps at three multiplier sum registers, hold -5.1 ps on one
  scan link at the fast corner.
- electrical: 25 pins over the 150 ps transition limit, worst 185 ps on a
  scan input, since ordering the chains by leaf made some shift links long;
  and four scan outputs whose buffer the reordering removed.
- lvs: 82 shorts, from the router's unfinished passes.
- clocks: two register clock pins at 74.1 ps of slew at the typical corner
  against 60 ps (the refill beat counter).
- routing: the router's 2,376 violations; drc: 49 deck errors of M4 to M6
  and V4 to V6 spacing at the same places.
- The own check of the clock tree: skew 53.6 ps and insertion 309.9 ps at
  the slow corner, against 30 and 300 ps.
