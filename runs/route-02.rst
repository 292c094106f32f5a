route-02: clock tree, routing and GDS
=====================================

The flow ran ``make final`` (8 threads) from the placement of place-05, that
is the flow of commit 0412b31 on the RTL of commit 5aa71b0, with the bound on
the global-route repair of commit b64f09f. It is the block's first pass
through the clock tree, global and detailed routing, fill and GDS.

Clock tree
----------

The tree uses BUFx12f buffers with the clock estimated on M5. The ten macros'
clock pins (clk, wclk and rclk) were taken off the clock before the tree was
built and hung after it on the input net of the nearest leaf buffer of the
register tree (flow/hooks/cts.tcl). After the tree the SDC is read again and
timing is repaired, one setup pass and then hold.

=================================  ==============  ==============
figure                             after the tree  after global route
=================================  ==============  ==============
setup WNS, slow corner             -69.8 ps        -112.3 ps
setup TNS, slow corner             -5,264 ps       -8,675 ps
setup failing endpoints            91              607
hold repaired to                   +15.0 ps        +15.0 ps
hold buffers added                 6,976           2,482
global route overflow              not routed      0
=================================  ==============  ==============

The tree and the global route are estimates of the flow (placement and
global-route parasitics). Global routing found no overflow on any layer, and
used 50.7% of M2, 38.9% of M3 and under 34% of every layer above.

The project's own checks on the global-route database (scripts/own_checks.sh
with ``--db 5_1_grt.odb``) gave, with placement-estimated parasitics:

===========================  ===========================================
check                        result
===========================  ===========================================
scan shift                   pass, 8,335 flops in 16 chains of 107 to 549
reset, four-state            pass, no unknown control output
SLVT share                   8.10% of cells (limit 28%)
hold-buffer share            9,458 buffers, 7.32% of cell area
utilization                  64.46% of the core
clock tree, slow corner      insertion 380.7 ps max, 276.5 ps mean, skew 151.2 ps: fail
clock tree, fast corner      insertion 238.7 ps max, skew 103.8 ps: fail
data nets over 110 ps        59 at the slow corner
===========================  ===========================================

The tree builder balanced the gated branches behind the clock gates coarsely,
so the skew is five times the plan's 30 ps, and most hold buffers sit on the
scan paths between flops of different branches.

Routing and sign-off
--------------------

Detailed routing started from the global-route database at 05:01 and took
63 minutes (8 threads, 20 GB) for its first pass, which ended with 24,509
violations, most of them on M2::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4
  EOL                  0      0   1439      0    252      0    125
  Metal Spacing       54      0    573      0   1312      0    226
  Short                0      1   2308     74    479     24    199
  eolKeepOut           0      0   7767      0    818      0    551

The second pass ran at about ten minutes for each tenth of the block and was
stopped at 10%, because it could not end in time for a sign-off run. The
final database, the GDS and the full sign-off run of this pass were not
reached. Global routing had put 50.7% of the M2 capacity to use with the
platform's adjustment of 0.25 on every layer, and the placement was 64.5%
full after the tree and the hold buffers. The next pass should raise the M2
adjustment for global routing (in flow/hooks/global_route.tcl), which moves
wires to M3 to M7 (M7 was 0.06% used), and take the hold buffers on the scan
paths down with the macro clock buffers of runs/cts-trial-01.rst, which
bring the skew from 150 ps to about 50 ps.

Sign-off checks run on the clock-tree database of this pass (with the
configuration of commit f9d7ae6): structure 7 of 7, crossings 9 of 9, equiv
6 of 6, rtl 6 of 6 and gatesim 20 of 20 passed.
