route-07: where the detailed router's violations sit, and trials against them
=============================================================================

Route-06 left 2,376 violations after three passes of about an hour each at
14 threads. This record measures where they sit and tries the fixes at the
first detailed pass or at global routing. All trials use the RTL of commit
0e69968.

Where the violations sit
------------------------

The 2,376 violations of route-06's final report were matched to the cells
under them (scripts of this run, on route-06's 5_route.odb). The master
shares against their shares of the instances:

=========================  ==========  ==========  =====
master                     violations  instances   ratio
=========================  ==========  ==========  =====
OA211x2 (R)                20.8%       8.55%       2.4
SDFHx1 (L)                 20.7%       13.64%      1.5
AO221x1 (SL, R, L)         13.5%       0.88%       15
AO21x1 (R)                 4.1%        8.09%       0.5
BUFx12f (L, clock tree)    4.0%        1.91%       2.1
NAND2x1 (R)                3.7%        9.73%       0.4
AO32x1 (R, SL)             3.4%        0.68%       5.1
OAI22x1 (R)                1.8%        0.65%       2.7
OA33x2 (R)                 1.2%        0.06%       21
OA222x2 (R)                0.6%        0.18%       3.4
AO33x2 (R)                 0.4%        0.01%       33
INVx1 (R)                  0.6%        6.74%       0.09
=========================  ==========  ==========  =====

The pin access of a few complex gates, and to a lesser degree of the scan
flop, is where the router fails to converge. The simple gates are under their
share.

- Clock pins. 231 violations (9.7%) lie within 0.2 um of one of the 8,508
  clock pins, which is about the share of the logic area that lies that close
  to a clock pin, so there is no excess. The routed clock of route-06 does
  not drop a via stack from M5 at every sink either: its leaf nets run 84% on
  M2 and M3, and 61% of the wire above the leaves is on M3 and M4
  (cts-trial-03). The clock layers were therefore left as they are.
- Power grid. 411 violations name VDD or VSS, 374 of them M3 spacing at the
  via stacks between the M2 rails and the M5 straps. The straps stay at their
  5.4 um pitch, since the grid's static drop is 2.90% against the limit of 3%
  (route-06), and fewer stacks would raise it.
- Density. In 10 um tiles the cells cover 57% of the free area at the median,
  68% at the 90th percentile and 78% at most (route-04's global-route
  database). 38 of 183 tiles are under 40%, in the channels between the
  macros and beside the tall macro on the east edge.
- Layers. At global routing M2 was 59% used and M5 and M7 13% and 0.2%. The
  global router assigns layers to keep vias few, and with the platform's
  adjustment of 0.25 above M3 it had room enough low down, so the long nets
  stayed on M2 to M4.

Trials
------

================  ===================================================  ===================================
trial             change                                               result
================  ===================================================  ===================================
padA              one site of padding on OA211x2, AO221x1, AO32x1,      stopped in global routing (its
                  OAI22x1, OA33x2, AO33x2, OA222x2, legalized on        first route needed all 30 extra
                  route-04's tree                                       rounds), to free the cores
padB              padA's masters plus SDFHx1 and BUFx12f                first pass 20,466 violations in
                                                                        70.7 min at 7 threads (route-04:
                                                                        20,369 in 33.7 min at 14)
adj               padB's padding in every placement step, new tree,    no overflow; M2 demand 171,815 to
                  global-route adjustments M2 0.65, M3 0.5, M5 to M7    117,088 (-32%), M3 -14%, M5 +43%,
                  0.15 (M4 at the platform's 0.25)                      M7 3,408 to 8,216; wire length
                                                                        586,564 to 585,445 um
================  ===================================================  ===================================

Global-route demand by layer (padB against adj, derated capacity used):

=====  ==============  ==============
layer  padB            adj
=====  ==============  ==============
M2     171,815 (59%)   117,088 (62%)
M3     237,721 (47%)   204,413 (51%)
M4     210,044 (45%)   230,552 (49%)
M5     72,497 (15%)    103,357 (19%)
M6     104,014 (29%)   134,783 (33%)
M7     3,408 (1%)      8,216 (2%)
=====  ==============  ==============

Padding leaves the first pass where it was: its violations are mostly
end-of-line keep-out, rechecks and shorts on M2 across the whole die, not at
the padded masters alone. The padding was kept for the later passes, where
those masters hold the violations that do not clear, at a cost of 1% of wire
length at legalization. The adjustments were kept, since they take a third of
the M2 demand off the layer where 63% of the first pass's violations were,
without overflow. Adj ran on the padded placement that route-08 starts
from, with the tree of the clock and scan steps before cts-trial-03 and
scan-order-01, and was stopped before detailed routing to free the cores for
route-08.

The router's first passes reroute every net of each window, and in route-06
the third pass took 47 minutes and removed only 18% of what was left. The
flow therefore stops the router after two passes, and the closing stage on
the routed database reroutes the nets named in the violations left, with
every other wire held (route-08). A plain second run of the router on a
routed database reroutes every net again, as the closing stage's first test
showed.

Not done: the first pass of padA, a pass with lower placement density into
the empty channels, and a first detailed pass of adj on its own. The
per-master figures of a first pass were not read, because the router wrote
no report of its first pass.
