cts-trial-01: macro clock taps and the skew of route-02
=======================================================

route-02 measured a core_clk skew of 150 ps at its clock-tree database (own
clock-tree check, slow corner, placement-estimated parasitics), against a
target of 30 ps. To find the cause, the tree was built again on the
placement of place-06 (commit e34e7c9) in a scratch OpenROAD session: the
pre-CTS hook, ``clock_tree_synthesis`` with the flow's arguments, then one of
four ways to clock the macros, then the register clock arrivals at the slow
corner (macros and clock gates left out, as in the own check). No timing
repair was run.

==========================================================  ==========  ==========  ===========
macro clock pins                                            flop skew   flop mean   macro clock
==========================================================  ==========  ==========  ===========
left off the clock                                          41.1 ps     265.8 ps    none
on the input net of the nearest leaf buffer (route-02)      149.8 ps    278.5 ps    not read
own BUFx4f fed one stage above the leaf                     48.5 ps     269.7 ps    246 to 286 ps
own BUFx12f fed one stage above the leaf                    51.7 ps     270.7 ps    227 to 246 ps
own BUFx12f fed two stages above the leaf                   66.9 ps     276.9 ps    190 to 232 ps
==========================================================  ==========  ==========  ===========

The route-02 figure is from its database after timing repair; the others are
straight after the tree. The macros' clock pins take 25 fF each, and hung
directly on level-four nets of the register tree they slowed those branches
by about 100 ps, which is most of route-02's skew. A buffer of the macro's own
removes that load. Fed one stage above the leaf, a BUFx12f clocks the cache
macros 38 to 43 ps and the queue macros 25 to 34 ps ahead of the mean flop,
the nearest to the plan's 40 to 60 ps without raising the flop skew much.
flow/hooks/cts.tcl now does this.

The tree builder alone leaves 41 ps of skew between the free and the gated
branches, which is still over the 30 ps target. That remains open.
