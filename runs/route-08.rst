route-08: the frozen RTL routed with the closure flow
=====================================================

The RTL of commit 0e69968 went through the flow of commit c881e7f from
global placement on: the padded pin-access masters and the global-route
capacity of route-07, the clock tree of cts-trial-03, the scan order of
scan-order-01, hold repaired again after the last incremental global route,
the router bounded at two passes, and the closing stage on the routed
database. Synthesis, floorplan and pin placement are route-04's. Placement
ran at 8 threads, the tree at 3, global routing at 4, and detailed routing
and the closing stage at 14, each stage alone on the machine except for
short runs beside it.

Stages
------

=========================  ==========  =============================================
stage                      wall time   result
=========================  ==========  =============================================
global placement           8.9 min     legalized HPWL +4% with the padding (+3% without)
resizing and detailed      3.3 min
placement
clock tree                 6.2 min     54 registers moved to a nearer leaf, 2 branch
                                       buffers split, 228 of 646 leaves delayed; 32
                                       scan port buffers, 243 repeaters, worst shift
                                       input 118 ps; setup +0.7 ps; 587 hold buffers
global route               28.3 min    no overflow; setup -1.1 ps (TNS -2.2 ps),
                                       estimate; hold +10.0 ps; 630 HB cells
detailed route             91.7 min    first pass 18,344 violations in 36.4 min,
                                       second 2,207 in 52.5 min
=========================  ==========  =============================================

Global-route demand by layer (derated capacity used): M2 118,138 (62.5%), M3
207,226 (51.6%), M4 230,212 (49.4%), M5 100,635 (18.2%), M6 129,985 (32.0%),
M7 5,728 (1.4%). Route-04 had M2 171,658 and M7 766.

The router's passes against route-06, both at 14 threads:

=====  ========================  ========================
pass   route-06                  route-08
=====  ========================  ========================
first  20,369 in 33.7 min        18,344 in 36.4 min
second 2,905 in 61.2 min         2,207 in 52.5 min
third  2,376 in 47 min           not run
=====  ========================  ========================

After the second pass, 828 of the 2,207 violations were M2 end-of-line
keep-out, 318 M3 spacing and 143 M2 end-of-line.

Closing stage
-------------

The closing stage read the routed database with extracted parasitics:

::

   eco before: setup_slow WNS     2.1 ps, TNS      0.0 ps, 0 failing endpoints
   eco before: hold_slow  WNS    23.4 ps, TNS      0.0 ps, 0 failing endpoints
   eco before: hold_fast  WNS     6.0 ps, TNS      0.0 ps, 0 failing endpoints
   eco before: 70 pins over 150 ps of transition (18 data nets, 0 pins on clock nets), worst 215.9 ps

Resizing took 15 of the 18 nets under the limit. Three were given a buffer
after the driver, which left net19045 (52 loads on 115 um, driven by a
placement buffer) at 311 ps, so 53 pins stayed over the limit. The stage was
changed afterwards (commit a856cab) to split such a net's loads among
buffers at the centres of their groups, which on this database took the 70
pins to 2 before rerouting. That version was not run on route-08.

The wires of the 1,254 nets named in the router's 2,207 violations were
removed, every other net's wires were held, and the router cleared them:

========================  ==========  ===========
router pass on the 1,254  violations  wall time
nets, others held
========================  ==========  ===========
first                     5,302       9.6 min
second                    1,306       about 10 min
third                     817         about 10 min
fourth                    104         5.2 min
fifth                     44          2.0 min
sixth to eighth           29, 28, 28  under 0.5 min each
ninth (stubborn tiles)    17          12.6 min, 42 GB
tenth, eleventh           17, 17      under 0.5 min each
twelfth (stubborn tiles)  stopped     about 10 min, 44 GB
========================  ==========  ===========

Past its eighth pass the router alternated quick passes with stubborn-tile
passes of 10 to 13 minutes that took 42 to 44 GB of the machine's 47 at 14
threads and stalled at 17 violations, so the run was stopped and the stage
bounded at eight passes (commit 621b6e8). The stage then ran again from the
same routed database with that bound and with the load-splitting transition
repair.

The second run of the stage (flow of commit b827a07's closing-stage scripts,
with the router bounded at eight passes):

::

   eco: transition round 2, 38 pins on 3 nets, 0 drivers resized, 3 nets left
   eco: net19045 split over 5 buffers, 37.0 ps at the driver's net
   eco: net17460 split over 2 buffers, 15.8 ps at the driver's net
   eco: 0 transition misses left, 3 buffers added
   eco: wires of 1254 nets in the router's violations destroyed
   eco: wires of 60464 nets held

==========================  =====================  =====================
router pass                 violations             wall time
==========================  =====================  =====================
first to fourth             5,411, 1,331, 887, 131  about 38 min in all
fifth to seventh            46, 27, 27             under 3 min
eighth (stubborn tiles)     18                     14.1 min, 45 GB
==========================  =====================  =====================

=====================================  ==========  ==========
figure (extracted, flow constraints)   before      after
=====================================  ==========  ==========
setup, slow corner                     +2.1 ps     +1.9 ps
hold, slow corner                      +23.4 ps    +23.5 ps
hold, fast corner                      +6.0 ps     +5.9 ps
pins over 150 ps (data nets)           70 (18)     43 (8)
worst data-net transition              215.9 ps    164.6 ps
router violations                      2,207       18 (17 M2 shorts)
cells added, resized, moved                        8, 18, 6
SLVT share                                         7.52%
=====================================  ==========  ==========

The stage took 56 minutes, 52 of them in the router. The 1,254 rerouted nets
came out longer on average, and eight of them now drive 43 pins over the
limit (worst 164.6 ps), which the repair before routing could not foresee.

Sign-off
--------

Fill, the final report and the GDS followed at 14 threads (6.5 minutes).
``signoff run signoff/scp.toml --record`` then ran at 8 jobs on a checkout of
commit 0523135 beside the B0 ECO (22.5 minutes).

::

   SIGNOFF FAIL scp (not signed off): 22 passed; failed: slack; open: routing, drc, lvs, clocks, electrical

=======================================  ===================  ===================
figure                                   route-06             route-08
=======================================  ===================  ===================
setup, func, slow corner                 -2.2 ps (3 ends)     +1.9 ps
hold, func and shift, fast corner        -5.1 ps (1 end)      +5.9 ps
hold, slow corner                        +18.4 ps             +23.5 ps
pins over 150 ps, slow corner            25 (worst 185 ps)    43 (worst 164.6 ps)
scan outputs without a port buffer       4                    0
clock-pin slew, typical corner           74.1 ps (2 pins)     68.7 ps (2 pins)
sign-off router-rule violations          1,981                21,249
deck errors                              49                   16,021
LVS shorts                               82 (140 at rules)    17
static IR drop, VDD / VSS                2.90% / 2.63%        2.90% / 2.63%
cells                                    8,456.8 um2          8,475.1 um2
clock skew (sign-off), mean insertion    51.9 ps, 258.2 ps    57.0 ps, 259.7 ps
=======================================  ===================  ===================

Slack failed only because the pending row of route-06's misses had nothing
left to fail, so the row was removed. Timing is met at every corner in both
modes for the first time.

The routing and DRC figures are a regression, and they come from the closing
stage. Its router counted 18 violations, while sign-off's rule check of the
final database found 13,445 M2 minimum-area and 5,858 corner-spacing
violations, and the deck 14,954 V1 enclosures by M2 and 1,065 corner
spacings, with 4 M2 wires of the database missing from the GDS. Route-06,
routed without the closing stage, had none of these classes. The held wires
are turned into special wires for the router and back afterwards, and the
router does not check minimum area, corner spacing or via enclosure against
special wires, so shapes on both sides of that boundary went unchecked. Which
of the held and rerouted shapes carry the errors was not yet traced. The
next run judges the closing stage's output with the rule check before fill,
and the held-wire method is not used for more than the cells that an ECO
changes until then.

Own checks (scripts/own_checks.sh on the final database, after the sign-off
run):

::

   PASS scan_shift: 8335 flops in 16 chains of 107 to 549, 97 to 539 bits checked a chain, no mismatch
   PASS reset_check: 0 unknown of 135 core_clk and 58 hclk samples, ID read 0x53430103 response 0
   PASS slvt_share: 4576 of 61319 cells SLVT (7.46%, limit 28%), 6.43% of cell area
   PASS hold_buffer_share: 630 hold buffers (630 of them HB cells), 64.3 of 8475.1 um2 of cell area (0.76%, limit 8%)
   PASS utilization: 8578.1 um2 of cells and 4340.5 um2 of macros in 21341.6 um2 of core (60.53%, limit 75%)
   FAIL clock_tree slow: core_clk 8228 sinks insertion max 320.8 mean 282.1 skew 60.5 ps, ...
   FAIL clock_tree fast: core_clk 8228 sinks insertion max 197.6 mean 166.6 skew 45.2 ps, ...
   PASS eco_figures slow: 249 of 60586 data nets over 110 ps of transition (worst 164.6 ps, SPEF 6_final.spef)

The tree step had read 35.1 ps of skew and 306.5 ps of insertion with
placement parasitics (cts-trial-03); routed, the tree spread to 60.5 ps,
more than route-06's 53.6 ps. The difference between estimate and extraction
on the gated branches, which cts-trial-03 measured at 0 to 12.5 ps, was not
corrected in the tree step, and is the next cause to take up.

The views of A0 (``make views-a0``, at 2 threads) were built from this
database in 16.9 minutes.
