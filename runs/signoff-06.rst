signoff-06: the clock tree's slow nets mended, A0, B0 and B1 of the mended RTL
==============================================================================

Signoff-05 laid out the RTL with the three interface mends to A0's final
database, and its sign-off run failed electrical on one clock net:
clknet_2_0_0_core_clk, whose driver clkbuf_2_0_0_core_clk (BUFx12f) drove
16 leaf buffers of the clock-gate tree some 55 um away, 283.9 ps at the
fast corner against the 150 ps limit. Signoff-06 finds the cause, mends it
in the clock-tree and route-prep stages, lays out A0 again from its
clock-tree stage, and makes B0, B1, their views and sign-off runs. A0 and
B0 pass, and A0's release run passes; B1 fails electrical on one net at
111.3 ps against 110 ps, so ``make signoff-resume`` made no release run of
B0 or B1 (B0's was made by hand after it).

The stages ran in this checkout's build/ at 8 threads (router and
post-route round 14), as ``make signoff`` runs them: synthesis to placement
at commit be2d78c (22:27 to 22:38 UTC on 2026-12-23; the placed WNS,
-70.6 ps, and every earlier figure equal signoff-05's), the clock tree and
global route with the flow of 2f433ff (22:45 to 23:10), and route-prep,
the detailed route, the post-route round and the final stage with the flow
of 1e8caa4 from 01:04 to 02:46 UTC on 2026-12-24. The stage inputs that the
stamps hash are the same at commit 8d6c842, so ``make signoff-resume`` at
8d6c842 took these stages by their stamps (1 to 2 s each) and made the
rest from 03:10 to 04:42 UTC (91.7 min).

Cause
-----

Read on this run's clock-tree database with the stage's placement estimate
(clock wires as M5):

* clkbuf_2_0_0_core_clk sits at (81.2, 77.2) um; its 16 leaf buffers lie
  at x 36 to 55 um, y 85 to 109 um. Their 16 inputs (2.26 fF each) at the
  end of the M5 wire read 156.1 ps at clkbuf_leaf_8_core_clk/A. The next
  slowest tree net read 73.0 ps (the port net into the root buffer), then
  61.8 ps.
* The split of overloaded branch buffers (flow/clock_balance.tcl) applies
  to the register tree only, and the flow's repairs and the post-route
  round leave clock nets as they are, so nothing acted on that net.

Mend
----

* The clock-tree stage gives every net of the tree whose sinks are all
  buffers, inverters or clock gates, and whose slowest sink is over 80 ps
  on the estimate, a relay buffer of its driver's cell at the centre of its
  far sinks (``clock_eco_relay``, flow/clock_eco.tcl, called from
  flow/hooks/cts.tcl before the balance and the repairs). Here it relayed
  the one net: clock_relay_0 at (46.8, 97.2) um, 54.6 um from
  clkbuf_2_0_0_core_clk, with the 16 leaf buffers; their slowest input then
  read 63.4 ps. Setup after the tree's repair was -14.2 ps, as in
  signoff-05.
* The first detailed route of this run (route-prep without a relay) showed
  a second cause: the global router routes some clock nets on long detours
  around congested tiles. macro_clkfeed_net_1, whose sinks lie within
  61 x 23 um, took 219 um of wire (147 um of it on M5, by way of the north
  edge), and read 229.4 ps at macro_clkbuf_2/A on the global route's
  estimate and 196.3 ps extracted; clknet_2_1_0_core_clk_regs read 130.3
  ps on the estimate and 131.0 ps extracted (189 um of wire for sinks
  within 55 x 26 um). That route was stopped after its extraction.
  Route-prep now calls the same relay on the global route's estimate
  before its other clock edits: five nets at 92.9 to 229.4 ps were relayed
  and routed again, and no tree net then read over 75.1 ps on the
  estimate.
* Route-prep's repairs ended at +2.6 ps of setup on the estimate and read
  -47.5 ps once the incremental route had routed their new buffers:
  repair_design's buffers on net21084, about 140 um from the load/store
  unit's address register mem_addr[20] (x 159 um) to the tag compare (x 22
  um), came out on detours (wire24588 at y 45.6 um on a net that runs from
  y 8.6 to 23.5 um). Route-prep now runs a second round of setup and hold
  repair, legalization and incremental route where setup fails after the
  first: +5.2 ps of setup and +12.0 ps of hold at the fast corner on the
  estimate, 300 cells added in all. The comment in flow/route_prep.tcl
  gives the figures of the trial without the relay (+5.2 to -38.9 ps),
  the text with which the stage ran.

Trials stopped
--------------

* Route-prep with the relay but one repair round: -47.5 ps on the estimate
  after the incremental route; stopped as the detailed route began.
* Route-prep without the relay, with the second round: +2.1 ps on the
  estimate; routed to its end (18,674 / 2,299 / 1,478 / 46 / 2 / 2 / 0 in
  84.6 min) and extracted, where it showed the two slow clock nets above;
  stopped in its post-route round.

Stages (wall times)
-------------------

==================  ===========  =================================================
stage               wall time    result
==================  ===========  =================================================
synthesis to        11.1 min     placed WNS -70.6 ps, TNS -813.4 ps (flow report,
placement                        ideal clocks), as in signoff-05
clock tree          4.1 min      one tree net relayed (above); after the tree's
                                 repair WNS -14.2 ps
global route        21.3 min     0 overflow on every layer after 24 extra
                                 congestion iterations; after repair WNS -8.0 ps,
                                 hold +10.1 ps (estimate)
route-prep          3.5 min      five tree nets relayed; setup -38.9 ps after the
                                 clock edits, +2.6 ps after the setup repair,
                                 -47.5 ps once routed, +5.2 ps after the second
                                 round; hold fast +0.3 to +12.0 ps; 300 cells
                                 added
detailed route      81.9 min     0 violations after seven passes (below)
post-route round    12.3 min     extracted: setup +8.4 ps, hold fast +4.1 ps, 4
                                 pins of one data net over 150 ps (172.7 ps), no
                                 clock pin over 150 ps; 12 cells added, 1 resized:
                                 setup +8.5 ps, 0 pins over; the second round
                                 made no edit
final stage         3.2 min      A0's database and GDS
==================  ===========  =================================================

Detailed route (reports/router_passes.txt): 18,865, 2,135, 1,505, 28, 1, 1
and 0 violations in seven passes of 18.0, 29.3, 16.5, 10.5, 3.5, 0.0 and
2.5 minutes at 14 threads, peak 25.9 GB.

The power grid's feed points written from the final database equal
signoff/scp_power.toml byte for byte (``make signoff-resume``).

A0's sign-off run
-----------------

``signoff run signoff/scp.toml --record --out build/signoff/scp -j 4``,
inside ``make signoff-resume`` at commit 8d6c842 (22.4 min, beside A0's own
checks and views and the B0 ECO): **SIGNOFF PASS scp: 28 passed**; not
applicable: frozen, antenna, rebuilt, levels, faults, record (18 figures
written to runs/signoff.csv).

==========================================  ===============================
figure (sign-off, report.json)              signoff-06 A0 (signoff-04 A0)
==========================================  ===============================
setup, func, slow / typical / fast          +8.5 / +181.8 / +263.6 ps
                                            (+7.6 / +179.1 / +253.7)
setup, shift, slow                          +753.4 ps (+753.6)
hold, func and shift, fast / typical / slow +4.1 / +14.6 / +18.7 ps
                                            (+9.8 / +15.6 / +19.1)
transition, slow / typical / fast           145.3 / 134.4 / 138.4 ps
                                            (141.4 / 124.4 / 126.5), 0 over
register clock-pin slew, typical            42.6 ps (42.5)
port registers around the mean arrival      25.6 ps (func, core_clk, slow),
                                            limit 55.6; 32.9 ps in shift
                                            mode, limit 500
cells by sign-off's count, cell area        52,759 (buffers and ties aside),
                                            64,704 placed, 8,891.5 um2
utilization                                 62.48%
wire length                                 498,541 um (464,880)
IR drop, VDD / VSS                          2.85% / 2.59% (2.88% / 2.61%)
routing, DRC, LVS                           0 router violations, 0 shorts, 0
                                            of 63,955 signal nets open; 0 deck
                                            markers judged (258 rules on 46
                                            of 228 windows; 26,323 stock
                                            markers not judged); LVS 0 shorts,
                                            0 opens
equivalence                                 224 of 224 outputs, 8,384
                                            registers against the synthesis;
                                            8,414 against the RTL
power on the workload                       67.2 mW
==========================================  ===============================

A0's own checks
---------------

``scripts/own_checks.sh --work build/own/a0`` inside ``make
signoff-resume`` (5.4 min): 11 passed, 0 failed, 2 listed misses.

::

  PASS scan_shift: 8382 flops in 16 chains of 105 to 552, 97 to 544 bits checked a chain, spare scan flops counted apart: 88, no mismatch
  PASS reset_check: 0 unknown of 135 core_clk and 58 hclk samples, ID read 0x53430103 response 0
  PASS slvt_share: 4746 of 63208 cells SLVT (7.51%, limit 28%), 6.65% of cell area; spare cells: 1496, area 157.8 um2, counted apart
  PASS hold_buffer_share: 895 hold buffers (809 of them HB cells), 88.8 of 8733.7 um2 of cell area (1.02%, limit 8%); spare cells: 1496, area 157.8 um2, counted apart
  PASS utilization: 8836.7 um2 of cells and 4340.5 um2 of macros in 21341.6 um2 of core (61.74%, limit 75%); spare cells: 1496, area 157.8 um2, counted apart
  PASS spare_check: 1496 of 1496 spare cells in 44 islands, 0 used, 157.8 um2, 1.77% of 8891.5 um2 of standard cells (taps, fill and decap aside)
  FAIL clock_tree slow: core_clk 8277 sinks insertion max 329.3 mean 292.6 skew 55.4 ps, hclk 107 sinks insertion max 80.1 mean 77.8 skew 5.5 ps (limits 300 and 30 ps, func.sdc, SPEF 6_final.spef), spare flops on a clock counted apart: 0
  FAIL clock_tree fast: core_clk 8277 sinks insertion max 197.1 mean 172.0 skew 41.7 ps, hclk 107 sinks insertion max 47.0 mean 44.9 skew 4.8 ps (limits 300 and 30 ps, func.sdc, SPEF 6_final.spef), spare flops on a clock counted apart: 0
  PASS eco_figures slow: 143 of 62419 data nets over 110 ps of transition (worst 145.3 ps, func.sdc, SPEF 6_final.spef), spare tie nets counted apart: 132
  PASS eco_figures fast: 1 endpoints under 5 ps of hold slack (worst 4.1 ps, func.sdc, SPEF 6_final.spef), spare endpoints counted apart: 0
  PASS credit_path: 335.0 ps from vec_credit to u_vector_out.loads_waiting[2]$_SDFF_PN0_, the longest of 19 paths at the slow corner, budget 450 ps (func.sdc, SPEF 6_final.spef)
  PASS slew_check slow: 0 of 216186 data pins and ports over 150 ps of transition at the slow corner (worst 145.3 ps, func.sdc, SPEF 6_final.spef), spare tie pins counted apart: 2948
  PASS slew_check fast: 0 of 216186 data pins and ports over 150 ps of transition at the fast corner (worst 138.4 ps, func.sdc, SPEF 6_final.spef), spare tie pins counted apart: 2948

B0
--

``make b0 NUM_CORES=9`` inside ``make signoff-resume`` (38.0 min, beside
A0's sign-off and release runs, own checks and views). Extracted before the
ECO (B0's constraints): setup +8.5 ps, hold at the fast corner -0.9 ps at
one endpoint, 721 pins on 145 data nets over 110 ps (worst 145.3 ps), no
clock pin over 110 ps. Round 1 (16 min, router 13 min): 146 cells added,
92 resized, 50 moved; after it, on the estimate for the changed nets,
setup -17.5 ps at 8 endpoints, hold +5.0 ps, 71 pins on 7 nets over 110
ps. Round 2 (15 min, router 13 min): 11 added, 5 resized, 4 moved; setup
+5.1 ps, hold +5.0 ps, 0 pins over. The Vt session swapped none.

``signoff run signoff/scp_b0.toml --record --out build/signoff/scp_b0 -j
10`` (13.9 min): **SIGNOFF PASS scp_b0: 29 passed**; not applicable:
antenna, rebuilt, levels, faults, record.

==========================================  ===============================
figure (sign-off, report.json)              signoff-06 B0 (signoff-04 B0)
==========================================  ===============================
setup, func, slow / typical / fast          +5.1 / +191.3 / +272.7 ps
                                            (+8.1 / +179.6 / +254.1)
setup, shift, slow                          +757.2 ps (+758.5)
hold at 10 ps, func and shift, fast /       +5.0 / +10.3 / +13.6 ps
typical / slow                              (+4.9 / +10.7 / +14.2)
transition, slow / typical / fast           109.9 / 104.4 / 107.3 ps, 0 over
                                            110 (109.9 / 103.6 / 108.1)
register clock-pin slew, typical            42.6 ps (42.9)
frozen                                      6 of 6 kept
routing, DRC, LVS                           0 router violations, 0 shorts, 0
                                            of 64,112 signal nets open; 0
                                            deck markers judged; LVS clean
IR drop, VDD                                2.85%
cell area, utilization                      8,910.4 um2, 62.57%
==========================================  ===============================

B0's own checks (``scripts/own_checks.sh`` on B0's database with B0's
constraints, 6.2 min): 12 passed, 0 failed, 2 listed misses.

::

  PASS scan_shift: 8382 flops in 16 chains of 105 to 552, 97 to 544 bits checked a chain, spare scan flops counted apart: 88, no mismatch
  PASS reset_check: 0 unknown of 135 core_clk and 58 hclk samples, ID read 0x53430103 response 0
  PASS slvt_share: 4780 of 63365 cells SLVT (7.54%, limit 28%), 6.68% of cell area; spare cells: 1496, area 157.8 um2, counted apart
  PASS hold_buffer_share: 896 hold buffers (810 of them HB cells), 88.9 of 8752.6 um2 of cell area (1.02%, limit 8%); spare cells: 1496, area 157.8 um2, counted apart
  PASS utilization: 8855.6 um2 of cells and 4340.5 um2 of macros in 21341.6 um2 of core (61.83%, limit 75%); spare cells: 1496, area 157.8 um2, counted apart
  PASS spare_check: 1496 of 1496 spare cells in 44 islands, 0 used, 157.8 um2, 1.77% of 8910.4 um2 of standard cells (taps, fill and decap aside)
  PASS eco_count: 0.25% added, 0.08% moved, hold buffers 1.02% of cell area (limits 3%, 2%, 8%), 1496 spare cells unchanged
  FAIL clock_tree slow: core_clk 8277 sinks insertion max 329.6 mean 292.6 skew 55.9 ps, hclk 107 sinks insertion max 79.6 mean 77.4 skew 5.4 ps (limits 300 and 30 ps, func.sdc + b0.sdc, SPEF scp_b0.spef), spare flops on a clock counted apart: 0
  FAIL clock_tree fast: core_clk 8277 sinks insertion max 197.2 mean 172.0 skew 41.7 ps, hclk 107 sinks insertion max 46.8 mean 44.7 skew 4.8 ps (limits 300 and 30 ps, func.sdc + b0.sdc, SPEF scp_b0.spef), spare flops on a clock counted apart: 0
  PASS eco_figures slow: 0 of 62576 data nets over 110 ps of transition (worst 109.9 ps, func.sdc + b0.sdc, SPEF scp_b0.spef), spare tie nets counted apart: 132
  PASS eco_figures fast: 0 endpoints under 5 ps of hold slack (worst none ps, func.sdc + b0.sdc, SPEF scp_b0.spef), spare endpoints counted apart: 0
  PASS credit_path: 335.0 ps from vec_credit to u_vector_out.loads_waiting[2]$_SDFF_PN0_, the longest of 19 paths at the slow corner, budget 450 ps (func.sdc + b0.sdc, SPEF scp_b0.spef)
  PASS slew_check slow: 0 of 216500 data pins and ports over 110 ps of transition at the slow corner (worst 109.9 ps, func.sdc + b0.sdc, SPEF scp_b0.spef), spare tie pins counted apart: 2948
  PASS slew_check fast: 0 of 216500 data pins and ports over 110 ps of transition at the fast corner (worst 107.3 ps, func.sdc + b0.sdc, SPEF scp_b0.spef), spare tie pins counted apart: 2948

B1
--

``make b1-synth b1 NUM_CORES=4`` on B0's final database (38.7 min: B1's
sources and synthesis 2.5 min, the stage 36.1 min). The join is net19877,
driven by place19878 (BUFx2), which carries bad_transfer itself; the
rewired decode gives the expected value in all 4,119 cases of the stage's
own check. Fifteen spares make the decode (NOR2x1 4, NAND2x1 2, AO22x1 2,
AOI21x1 2, OAI21x1 2, AOI22x1 1, INVx2 2), from islands 34 and 0 near the
north edge and one INVx2 of island 32, 3.4 to 7.2 um from the logic
whose nets they take and 14.8 to 38.2 um from the join's driver. 34 nets
changed (19 had wires), rerouted by the stock router: 64, 3 and 0
violations (29 min, no DRT-1231 stop).

``signoff run signoff/scp_b1.toml --record --out build/signoff/scp_b1 -j
10`` (13.5 min): **SIGNOFF FAIL scp_b1 (not signed off): 28 passed;
failed: electrical**. Every other group passed, frozen among them (ports,
pins, pin order, outline, clock tree, base layers: 0 changes against B0).

::

  FAIL  electrical
        fail slew/func/SS: 8 pins over; worst scan_repeater_262/A 0.1113 ns (at most 0.11)
        (the same in shift mode; typical and fast pass, worst 104.4 and 107.3 ps)

The eight pins are the loads of one net, _008147_, driven by the flop
u_ahb.u_core_reset_sync.sync_out (QN) near the north edge. The net is the
same in B0 and B1 (8 pins, 22.7 um of wire), and in B0 it stayed under
110 ps; B1's spares and rerouted nets lie beside it (x 110 to 121 um,
y 111 to 116 um), so the extra coupling of their wires is the likely
cause, which was not measured. The B1 stage has no transition or timing
repair of its own (a weakness listed since release 1.1). The row stands in
signoff/pending.

==========================================  ===============================
figure (sign-off, report.json)              signoff-06 B1 (signoff-04 B1)
==========================================  ===============================
setup, func, slow / typical / fast          +5.1 / +191.3 / +272.7 ps
                                            (+8.1 / +179.6 / +253.2)
hold at 10 ps, func and shift, fast /       +5.0 / +10.3 / +13.6 ps
typical / slow                              (+4.9 / +10.7 / +14.2)
transition, slow / typical / fast           111.3 / 104.4 / 107.3 ps, 8 pins
                                            over 110 at the slow corner
                                            (109.9 / 103.6 / 108.1)
routing, DRC, LVS                           0 router violations, 0 shorts, 0
                                            of 64,127 signal nets open; 0
                                            deck markers judged; LVS clean
==========================================  ===============================

B1's own checks (7.3 min): 11 passed, 1 failed, 2 listed
misses; slew_check fails at the slow corner on the same eight pins, and
eco_figures counts that net (1 of 62,591 data nets over 110 ps).

::

  PASS scan_shift: 8382 flops in 16 chains of 105 to 552, 97 to 544 bits checked a chain, spare scan flops counted apart: 88, no mismatch
  PASS reset_check: 0 unknown of 135 core_clk and 58 hclk samples, ID read 0x53430103 response 0
  PASS slvt_share: 4780 of 63365 cells SLVT (7.54%, limit 28%), 6.68% of cell area; spare cells: 1496, area 157.8 um2, counted apart
  PASS hold_buffer_share: 896 hold buffers (810 of them HB cells), 88.9 of 8752.6 um2 of cell area (1.02%, limit 8%); spare cells: 1496, area 157.8 um2, counted apart
  PASS utilization: 8855.6 um2 of cells and 4340.5 um2 of macros in 21341.6 um2 of core (61.83%, limit 75%); spare cells: 1496, area 157.8 um2, counted apart
  PASS spare_check: 1496 of 1496 spare cells in 44 islands, 15 used, 157.8 um2, 1.77% of 8910.4 um2 of standard cells (taps, fill and decap aside)
  PASS eco_count: 0.00% added, 0.00% moved, hold buffers 1.02% of cell area (limits 3%, 2%, 8%), 1496 spare cells unchanged
  FAIL clock_tree slow: core_clk 8277 sinks insertion max 329.6 mean 292.6 skew 55.9 ps, hclk 107 sinks insertion max 79.7 mean 77.5 skew 5.5 ps (limits 300 and 30 ps, func.sdc + b0.sdc, SPEF scp_b1.spef), spare flops on a clock counted apart: 0
  FAIL clock_tree fast: core_clk 8277 sinks insertion max 197.2 mean 172.0 skew 41.7 ps, hclk 107 sinks insertion max 46.9 mean 44.8 skew 4.8 ps (limits 300 and 30 ps, func.sdc + b0.sdc, SPEF scp_b1.spef), spare flops on a clock counted apart: 0
  PASS eco_figures slow: 1 of 62591 data nets over 110 ps of transition (worst 111.3 ps, func.sdc + b0.sdc, SPEF scp_b1.spef), spare tie nets counted apart: 132
  PASS eco_figures fast: 0 endpoints under 5 ps of hold slack (worst none ps, func.sdc + b0.sdc, SPEF scp_b1.spef), spare endpoints counted apart: 0
  PASS credit_path: 335.0 ps from vec_credit to u_vector_out.loads_waiting[2]$_SDFF_PN0_, the longest of 19 paths at the slow corner, budget 450 ps (func.sdc + b0.sdc, SPEF scp_b1.spef)
  FAIL slew_check slow: 8 of 216553 data pins and ports over 110 ps of transition at the slow corner (worst 111.3 ps, func.sdc + b0.sdc, SPEF scp_b1.spef), spare tie pins counted apart: 2910
  PASS slew_check fast: 0 of 216553 data pins and ports over 110 ps of transition at the fast corner (worst 107.3 ps, func.sdc + b0.sdc, SPEF scp_b1.spef), spare tie pins counted apart: 2910

Views
-----

``make views-a0`` (8.5 min at 1 thread), ``views-b0`` (9.7 min at 2) and
``views-b1`` (10.6 min at 2), inside ``make signoff-resume``, each made
every view of *Schwerin-SCP integration notes*, section *Hand-off views*;
B0's and B1's SDC, models and timing reports with B0's constraints (10 ps
of hold uncertainty, 110 ps transition limit). Their figures were not read
into the documents.

Release runs
------------

``make signoff-resume`` made A0's release run after its record run:
``signoff run signoff/scp.toml --release`` **SIGNOFF PASS scp: 29 passed**
(lock 2 of 2, record 20 of 20 against the record that its own record run
had written; 26.0 min at 4 jobs). It made no release run of B0 or B1, since
B1's verdict is not SIGNOFF PASS and B1's own checks failed. B0's release
run was then made by hand, with the same command as the recipe's:
``signoff run signoff/scp_b0.toml --release --out
build/signoff/scp_b0-release -j 10``: **SIGNOFF PASS scp_b0: 30 passed** (lock 2 of 2, record 20 of 20; about 16 min, alone on the machine).

No release is made by this run: release 1.1 stays the last release, and
nothing is tagged.
