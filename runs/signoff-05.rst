signoff-05: the mended RTL laid out again, A0 to its sign-off run
=================================================================

A0 is laid out again from the RTL with the three interface mends (commits
76f2d4a and f2baad1: the credit returned on ``vec_credit`` counts in the
send decision of its own cycle and CREDITS reads the count with the leaving
instruction; the queue-head registers take every field from the instruction
that bit 31 reports; the AHB slave's reset follows the fall of ``hresetn``
at once). The stages ran one by one in the checkout's build/ at 8 threads
(the router and the post-route round at 14), as ``make signoff`` runs them:
synthesis at 15:53 (commit f2baad1), then floorplan to final stage in one
chain from 15:57 to 21:16 UTC. The inputs that the stamps of these stages
hash did not change after the chain started (the later commits b6f9111,
e8f8de8 and 49cf872 change the bench, the model, an own check, the
floorplan check, the patch of B1 and documents only), so ``make
signoff-resume`` at a later commit takes these stages by their stamps.

The first form of the credit mend (76f2d4a) let synthesis build
``vec_credit`` into the count update: 512 ps from the pin to the credit
register after synthesis and 518 ps after placement, over the plan's 450
ps. Commit f2baad1 keeps the results with and without a returned credit
apart through synthesis (``keep``), so that the port only selects: 208 ps
after synthesis, 325.3 ps on the clock-tree database (own check
credit_path, placement estimate). The layout of the first form was stopped
in its clock-tree stage and started again from synthesis.

The machine of this run is slower than signoff-04's: placement took 821 s
against 340, the clock tree 412 against 170, the detailed router 190 minutes
of passes against 54.

Stages (wall times of the chain)
--------------------------------

==================  ===========  =================================================
stage               wall time    result
==================  ===========  =================================================
synthesis           about 3.5 min  59,304 cells by the unit count, 11,480.9 um2 with macros
floorplan           2.1 min      8,382 flops swapped for scan twins, the AHB reset
                                 synchronizer's two flops left off the chains
placement           13.7 min     flow report: setup WNS -70.6 ps, TNS -813.4 ps
                                 (signoff-04: -27.3 ps), ideal clocks
clock tree          6.9 min      after the tree's repair: WNS -14.2 ps
global route        36.7 min     0 overflow on every layer after 27 extra
                                 congestion iterations (17.8 min of routing);
                                 after repair WNS -20.7 ps, TNS -194.2 ps
route-prep          4.4 min      setup -20.7 to -8.5 ps (2 endpoints), hold fast
                                 -15.3 to +12.0 ps; 336 cells added
detailed route      193.3 min    0 violations after seven passes (below)
post-route round    41.3 min     extracted: setup -10.0 ps at 4 endpoints, then
                                 +6.9 ps; hold fast +7.3 to +7.6 ps; 1 buffer
                                 added, 3 resized; 16 clock pins over 150 ps
                                 (clock leaf buffers' inputs, up to 283.9 ps), no
                                 data net over
final stage         6.5 min      A0's database and GDS
==================  ===========  =================================================

Detailed route (reports/router_passes.txt)
------------------------------------------

====  ==============  ==========  =======  ========
pass  kind            violations  minutes  peak GB
====  ==============  ==========  =======  ========
0     optimization    18,670      42.4     21.8
1     optimization    2,246       60.9     25.3
2     optimization    1,427       52.8     25.8
3     optimization    32          28.4     25.8
4     guides tiles    1           5.1      25.8
5     guides tiles    1           0.0      25.8
6     stubborn tiles  0           0.7      25.8
====  ==============  ==========  =======  ========

The power grid's feed points written from the final database equal
signoff/scp_power.toml byte for byte.

A0's sign-off run
-----------------

``signoff run signoff/scp.toml --out build/signoff/scp-a0 -j 11`` on A0's
final database (21:17 to 21:32 UTC, without ``--record``, so the record
group compared the figures with release 1.1's committed record):

::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 16 pins over; worst clkbuf_leaf_8_core_clk/A 0.2681 ns (at most 0.15)
        fail slew/func/TT: 16 pins over; worst clkbuf_leaf_8_core_clk/A 0.27 ns (at most 0.15)
        fail slew/func/FF: 16 pins over; worst clkbuf_leaf_8_core_clk/A 0.2839 ns (at most 0.15)
        (the same in shift mode)
  FAIL  record       18 of 20 items passed
        fail excepted_endpoints: 342, recorded as 338 (within 0.02)
        fail wire_length_um: 4.9758e+05, recorded as 4.6488e+05 (within 9.3e+03)
  SIGNOFF FAIL scp (not signed off): 27 passed; failed: electrical, record

Every other group passed: lock, placement, grid, size, structure, design,
bench, macros, equiv, coverage, crossings (9 of 9, with the AHB reset
synchronizer's two flops named), parasitics, slack, corners, lvs, power,
routing, rtl, gatesim, ir, exceptions, constrained, clocks, sdc, drc,
mutants and goals. The record group fails because the layout is new; a
``--record`` run writes the figures instead of comparing them.

The electrical miss is one clock net: clknet_2_0_0_core_clk, driven by one
BUFx12f (clkbuf_2_0_0_core_clk) with 17 sinks spread over 45 x 32 um, which
the tree's stage built so; the flow's repairs and the post-route round
leave clock nets as they are (the round's log: "clknet_2_0_0_core_clk is a
clock net and stays as it is"). signoff-04's A0 had no pin over the limit. It stands
in signoff/pending.

==========================================  ===============================
figure (sign-off, report.json)              signoff-05 A0 (signoff-04 A0)
==========================================  ===============================
setup, func, slow / typical / fast          +7.8 / +172.1 / +257.5 ps
                                            (+7.6 / +179.1 / +253.7)
hold, func and shift, fast / typical / slow +7.6 / +16.6 / +24.0 ps
                                            (+9.8 / +15.6 / +19.1)
register clock-pin slew                     43.1 ps (42.5)
port registers around the mean arrival      40.7 ps, limit 55.6 (33.3)
cells, cell area with spares                64,271 placed, 8,823.4 um2
utilization                                 62.16%
wire length                                 497,582 um (464,880)
IR drop                                     2.85% (2.88%)
routing, DRC, LVS                           0 router violations, 0 deck
                                            markers judged (26,210 stock
                                            markers not judged), LVS clean
power on the workload                       67.3 mW
==========================================  ===============================

A0's own checks
---------------

``scripts/own_checks.sh --work build/own/a0 --threads 3`` beside the
sign-off run: 11 passed, 0 failed, 2 listed misses.

::

  PASS scan_shift: 8382 flops in 16 chains of 105 to 552, 97 to 544 bits checked a chain, spare scan flops counted apart: 88, no mismatch
  PASS reset_check: 0 unknown of 135 core_clk and 58 hclk samples, ID read 0x53430103 response 0
  PASS slvt_share: 4804 of 62775 cells SLVT (7.65%, limit 28%), 6.73% of cell area
  PASS hold_buffer_share: 662 hold buffers (639 of them HB cells), 66.9 of 8665.6 um2 of cell area (0.77%, limit 8%)
  PASS utilization: 8768.6 um2 of cells and 4340.5 um2 of macros in 21341.6 um2 of core (61.42%, limit 75%)
  PASS spare_check: 1496 of 1496 spare cells in 44 islands, 0 used, 157.8 um2, 1.79% of 8823.4 um2 of standard cells
  FAIL clock_tree slow: core_clk 8277 sinks insertion max 334.5 mean 298.4 skew 61.8 ps (listed miss)
  FAIL clock_tree fast: core_clk 8277 sinks insertion max 228.6 mean 182.0 skew 71.0 ps (listed miss)
  PASS eco_figures slow: 148 of 62150 data nets over 110 ps of transition (worst 148.5 ps)
  PASS eco_figures fast: 0 endpoints under 5 ps of hold slack
  PASS credit_path: 358.7 ps from vec_credit to u_vector_out.loads_waiting[7]$_SDFF_PN0_, the longest of 19 paths at the slow corner, budget 450 ps
  PASS slew_check slow: 0 of 215639 data pins and ports over 150 ps (worst 148.5 ps)
  PASS slew_check fast: 0 of 215639 data pins and ports over 150 ps (worst 124.4 ps)

Not made
--------

B0's ECO, B1's stage, the views of A0, B0 and B1, the sign-off runs of B0
and B1 and every release run were not made on this layout: the time left
in the session did not allow them. They follow, with the clock net mended, from ``make
signoff-resume``, which takes A0's stages by their stamps where their
inputs are unchanged.
