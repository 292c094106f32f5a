cts-trial-02: why the gated branches of the clock tree are out of balance
=========================================================================

The clock tree was built again and again on one placement (the RTL of commit
7dab7a1, placed as in place-06), by clock_tree_synthesis alone with the
project's pre-tree hook, at 2 threads each, and read with
scripts/clock_tree_report.tcl (slow corner, placement parasitics with the
clock on M5). The tree step of route-03 gave 51.8 ps of skew and 295.4 ps of
insertion on this placement.

Cause
-----

The tree builder's log shows that it puts the 173 clock gates on a tree of
their own, which it treats as a macro tree:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 173 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3604 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 84.0 um.

So a buffer of the gate tree can drive a gate with one register and a gate
with 55, up to 84 um apart, and the two trees are balanced only at the root,
where the register tree gets a chain of delay buffers. The gates are not far
from their registers (3.5 um on average, 8.3 um at most), and the spread
inside a leaf net is small (1.5 ps on average). What spreads is the arrival
of whole branches: gates with 21 registers were clocked at 154 ps and their
registers at 243 ps, gates with one register at 257 ps and 279 ps, and the
free registers spread from 249 to 283 ps between branches of the H-tree.

Trials
------

=====================================================  ==============  =======
tree builder settings (skew of the register clock pins) arrivals, ps    skew
=====================================================  ==============  =======
flow of route-03 (macro taps, repair)                  243.6 - 295.4   51.8
stock settings, tree alone                             241.8 - 282.9   41.1
``-balance_levels``                                    241.8 - 282.9   41.1
buffers BUFx4f, BUFx8, BUFx12f                         250.6 - 308.6   58.0
register clusters of 10 within 25 um                   227.1 - 285.0   57.9
register clusters of 30 within 60 um                   241.8 - 280.1   38.3
two sink clustering levels                             241.8 - 282.9   41.1
gate clusters of 2 within 20 um                        253.7 - 299.9   46.2
gate clusters of 4 within 25 um                        243.3 - 282.9   39.6
both cluster settings above (adopted)                  243.3 - 278.5   35.2
the same with buffers every 40 um                      241.5 - 288.3   46.8
the same with BUFx12f and BUFx16f                      252.8 - 287.9   35.1
adopted settings and the leaf balance                  257.9 - 278.5   20.6
=====================================================  ==============  =======

The leaf balance (flow/clock_balance.tcl) puts one more BUFx12f in front of
every leaf buffer whose registers are clocked more than 16 ps before the
reference. With the latest leaf as the reference it gave 20.6 ps at the slow
corner and 24.6 ps at the fast one on the bare tree. In the full tree step,
after the macro taps, one late leaf moved the reference up, and 533 of 645
leaves were delayed (skew 34.8 ps, insertion 296.4 ps). The reference was
therefore changed to the 90th percentile of the leaf means.

A second form, which moves a late leaf buffer up to its grandparent net, was
tried on the tree of route-04 and made the late leaves later (skew from 45.0
to 54.9 ps), since they then hang on a long upper net. It was not kept.

What is open
------------

On route-04's placement, the register tree's clkbuf_3_7 quadrant comes out
about 20 ps later than the rest behind the root's delay buffers, and 33 leaf
nets lie above the 90th percentile, which the leaf balance does not move.
The skew there is 45.0 ps at the slow corner and 35.3 ps at the fast one,
against the plan's 30 ps, and insertion is 316.4 ps against 300 ps. The
registers on port paths stay within 26.8 ps of the mean arrival.
