cts-trial-03: the weak leaf of the refill beat counter and the late quadrant
===========================================================================

The clock-tree step was run on the placed database of route-04 (RTL of commit
0e69968) with the flow of this worktree, at 2 threads, once as committed and
once with the changes below. Variants were first tried on the bare tree
(clock_tree_synthesis, the macro taps and the balance, without scan order or
repair). The routed database of route-06 was read with its SPEF and, for
comparison, with placement parasitics on the same cells, so that the wire
model is the only difference.

Routed arrivals against the estimate
------------------------------------

Cell delays of the clock buffers and gates agree within 0.7 ps between the
two. The wires do not:

===========================================  ==================  ==================
route-06, slow corner                        placement estimate  SPEF
===========================================  ==================  ==================
register clock arrivals                      271.4 - 316.4 ps    256.3 - 309.9 ps
skew                                         45.0 ps             53.6 ps
mean arrival                                 289.5 ps            280.8 ps
clkbuf_3_7 quadrant, mean over all           +21.8 ps            +15.2 ps
skew without the clkbuf_3_7 quadrant         33.8 ps             50.6 ps
arrival at the leaf buffers' inputs          245.8 - 283.6 ps    226.7 - 279.3 ps
===========================================  ==================  ==================

Per register, the routed arrival is 8.7 ps earlier than the estimate on
average (5th percentile -19.9 ps, 95th +6.3 ps). Nearly all of it lies above
the leaf buffers (mean -9.2 ps), and the leaf stage adds only +0.5 ps on
average. The miss is not uniform. The branches of the register tree come out
8.9 to 16.2 ps early, and those of the clock-gate tree 0 to 12.5 ps early, so
after routing the gated registers spread from 256.3 to 306.9 ps. Single nets
differ by up to 15 ps, for example the gate-tree net of clkbuf_2_0_0_core_clk
(10 leaf buffers over 50 um) at +12 to +14 ps with 112 ps of slew against 78
ps estimated. The router did not keep the clock on M5 and M6. Of the 14.3 mm
of clock wire above the leaf nets, 27% is on M3 and 34% on M4, and the leaf
nets are 84% on M2 and M3.

So the clkbuf_3_7 quadrant accounts for about 3 ps of the routed 53.6 ps, and
the rest is the gate tree's spread after extraction. A clock wire model of M6
(set_wire_rc -clock -resistance 1.18619E-02 -capacitance 1.76146E-01) brings
the mean miss to -1.6 ps but widens the scatter (standard deviation 8.9 ps
against 7.8 ps with M5). Because the miss differs between the two trees, no
single wire model corrects the skew, and the M5 model was kept.

Weak leaf
---------

The two pins that failed sign-off (u_core.u_lsu.u_refill.beat_index and
u_core.u_lsu.hit_write_half) sit on clknet_leaf_120_core_clk_regs, an
ungated leaf of the register tree whose other 27 registers lie within 19 um
of clkbuf_leaf_120. These two are 62 and 65 um away, which the register
clustering (30 sinks within 60 um) allows. The routed stub runs on M4 (61
um), and the pins got 81.4 ps at the slow corner against 54.4 ps estimated.

The balance now moves every register more than 30 um from its leaf buffer to
the nearest leaf buffer under the same clock gate, provided that one is
within 30 um:

::

   clock balance: u_core.u_lsu.hit_write_half$_DFF_P_ from clkbuf_leaf_120_core_clk_regs (62.0 um) to clkbuf_leaf_12_core_clk_regs (11.4 um)
   clock balance: u_core.u_lsu.u_refill.beat_index$_SDFFE_PP0P_ from clkbuf_leaf_120_core_clk_regs (64.9 um) to clkbuf_leaf_119_core_clk_regs (9.2 um)
   clock balance: 96 registers over 30.0 um from their leaf buffer, 53 moved

The other 51 moved registers belong to the store-buffer entries, whose gate
trees had a register up to 47 um from its leaf buffer.

Top of the tree
---------------

The register tree's clkbuf_3_7 quadrant (750 registers, 25 leaf buffers)
was late for two reasons. Three macro clock buffers hung on its branch net
with wires of up to 55 um, and its two lower buffers drove 11 and 14 leaf
buffers where the others drive 5 to 9. Larger buffers did not help, since the
load is mostly wire. Trials on the bare tree, each with the leaf balance:

=====================================================  ================  =======
change (slow corner, placement parasitics)             arrivals, ps      skew
=====================================================  ================  =======
none                                                   271.4 - 316.4     45.0
BUFx24 on clkbuf_4_14 and clkbuf_4_15                  271.4 - 315.5     44.2
far registers moved, clkbuf_4_14 and 4_15 split        271.4 - 313.9     42.6
the same with BUFx16f on clkbuf_3_7                    271.4 - 314.0     42.6
the same with BUFx24 on clkbuf_3_7                     271.4 - 316.9     45.5
split buffers at the centre of their halves            271.4 - 314.5     43.1
the same with clkbuf_3_7 at the centre of its loads    271.4 - 313.7     42.3
far registers moved, macro buffers beside the branch   271.4 - 308.1     36.7
the same with the split                                271.4 - 307.4     36.0
far registers, split, macro feed buffers (adopted)     271.4 - 306.5     35.1
=====================================================  ================  =======

Macro buffers placed beside the branch buffer left the macros' clock pins
with up to 204 ps of slew, since the long wire then hangs on the macro buffer.
The adopted form keeps each macro buffer at its macro and gives the macro
buffers of a branch a feed buffer of their own:

- flow/hooks/cts.tcl: the macro buffers of each branch hang on a feed buffer
  (macro_clkfeed_*) placed beside the branch buffer and driven from its input
  net, so the branch net carries only its own lower buffers.
- flow/clock_balance.tcl: a register-tree branch buffer that drives more than
  10 leaf buffers gets a twin on its input net, which takes the half on one
  side. Each of the two is placed at the centre of its half. This split
  clkbuf_4_14 and clkbuf_4_15.
- flow/clock_balance.tcl: the registers far from their leaf buffer are moved
  as above. The leaf balance that follows is unchanged.

Results
-------

Tree step, placement parasitics, read with scripts/clock_tree.tcl and
scripts/clock_tree_report.tcl:

==========================================  ==================  ==================
figure                                      before              after
==========================================  ==================  ==================
register clock arrivals, slow corner        271.4 - 316.4 ps    271.4 - 306.5 ps
skew, slow corner                           45.0 ps             35.1 ps
skew, fast corner                           35.2 ps             30.3 ps
insertion, fast corner                      188.9 ps            184.0 ps
clkbuf_3_7 quadrant, mean over all          +21.8 ps            +8.0 ps
branch means (12 branches)                  282.8 - 311.3 ps    282.0 - 296.2 ps
registers on port paths, slow corner        -10.2 to +26.8 ps   -4.6 to +18.3 ps
registers on port paths, fast corner        -7.8 to +18.3 ps    -4.1 to +14.5 ps
worst clock-pin slew, slow corner           63.9 ps             54.1 ps
clock pins over 50 ps, slow corner          67                  3
worst clock-pin slew, typical corner        59.0 ps             46.3 ps
refill beat counter, slow corner            54.4 ps             30.4 ps
macro clock pins, from the mean arrival     -36.2 to -10.2 ps   -35.2 to -8.6 ps
leaf nets delayed by the leaf balance       236                 224
setup after the tree step                   +0.3 ps             +0.6 ps
hold buffers                                588 (579 HB)        619 (609 HB)
==========================================  ==================  ==================

::

   FAIL clock_tree slow: core_clk 8228 sinks insertion max 306.5 mean 288.2 skew 35.1 ps, hclk 107 sinks insertion max 77.4 mean 75.1 skew 3.7 ps (limits 300 and 30 ps, placement estimate)
   FAIL clock_tree fast: core_clk 8228 sinks insertion max 184.0 mean 169.5 skew 30.3 ps, hclk 107 sinks insertion max 45.1 mean 43.0 skew 3.6 ps (limits 300 and 30 ps, placement estimate)

At the slow corner, 3 clock pins after the change lie between 50 and 55 ps,
32 between 45 and 50 ps, and the remaining 8,193 below 45 ps. In route-06 a
register within 30 um of its leaf buffer gained at most 16.1 ps of slew at the
slow corner from extraction (8.5 ps at the 99th percentile), so the worst pin
should stay below the 60 ps limit at the typical corner after routing.

What is open
------------

The tree step still misses the plan's budget at the slow corner, with 35.1 ps
of skew and 306.5 ps of insertion. The latest registers are in the split
halves of clkbuf_4_15 (up to 306.5 ps), and behind the link gates of the third
address generator (304.5 ps), which drive their register directly and so
cannot be balanced by a leaf buffer. Going by route-06, routing adds some 9
ps of skew, mostly in the gate tree, and takes some 9 ps off the insertion.
The hold repair added 31 more buffers than before. Nothing was routed with
these changes, and sign-off's clocks group was not run on them.
