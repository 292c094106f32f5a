hold-01: where the hold buffers came from
=========================================

route-02 needed 9,458 hold buffers (7.3% of cell area), 6,976 of them at the
clock-tree step, most on scan shift paths. Three causes were visible in the
flow: a hold margin of 15 ps on top of the SDC's 5 ps, the platform's
don't-use pattern ``*xp*``, which also bars the kit's hold cells HB1xp67 to
HB4xp67, and scan chains stitched by position before the tree, so that
neighbouring flops of a chain hang on different leaf buffers.

Attribution
-----------

One clock tree was built on the placement of commit 7dab7a1 (the flow's tree
step up to the leaf balance, saved before any repair), and hold repair alone
was run on it five times at 1 thread, each with one combination of the three
fixes (``repair_timing -hold``, slow and fast corners, placement parasitics):

========================  ===========  ========  =========  ===============
chain order               hold cells   margin    buffers    buffer area
========================  ===========  ========  =========  ===============
by position (old flow)    barred       15 ps     6,674      486.5 um2
by position               barred       10 ps     4,331      315.7 um2
by position               freed        15 ps     5,012      511.1 um2
by clock leaf             barred       15 ps     1,592      116.1 um2
by clock leaf (new flow)  freed        10 ps       599       60.8 um2
========================  ===========  ========  =========  ===============

Ordering the chains by leaf removes 76% of the buffers on its own, and the
smaller margin 35%. The hold cells alone cut the count by a quarter but not
the area, since an HB4xp67 is larger than the buffer it replaces. Together
the three leave 599 buffers, 9% of the old count and 12% of its area.

The scan order (flow/scan_order.tcl) reported on the same tree:

::

   total     8339    5694     663    4574     497     18830     36021

that is, 5,694 shift links between flops on different leaf nets before and
663 after, 4,574 and 497 across clock gates, and 18.8 mm of shift wiring
before against 36.0 mm after. On route-04's tree the figures were 5,534 and
663 leaf crossings, 4,389 and 492 gate crossings.

In the flow
-----------

The full tree step of the new flow on the same placement (4 threads) inserted
554 hold buffers, 549 of them HB cells (0.64% of cell area), where the old
flow inserted 6,144 (4.92%), none of them HB cells. Route-04, on the frozen
RTL, needed 588 at the tree step and 38 more after global routing: 626 hold
buffers, 617 of them HB cells, 63.6 um2 or 0.75% of cell area, against the
goal of 4%.

Nets over 110 ps
----------------

Two HB4xp67 cells of route-04's tree step drove 110.3 and 118.5 ps at the
slow corner, and three after its global-route repair (110.2 to 123.0 ps).
The flow now puts a BUFx2 after every such cell (flow/hold_buffer_slew.tcl);
on route-04's tree database that left none over 110 ps. Route-04 itself was
built before that change and keeps the three.
