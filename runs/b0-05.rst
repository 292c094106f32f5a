b0-05: B0 in three rounds on route-09's database
================================================

b0-04 left setup 1.1 ps short at one endpoint and 27 pins over the 110 ps
transition limit, most of them behind one scan-enable net (net21552) whose
loads span 87 um. The ECO's transition repair had split such nets among
buffers halfway between the driver and the loads, and the nets that it
rerouted around held wires came out of routing slower than their estimate.
This run made three changes to eco/b0.tcl and flow/eco_procs.tcl:

- A net that no driver size brings under the limit is first buffered by the
  resizer's repair of that one net (``rsz::repair_net_cmd``, 15% slew margin),
  and split among buffers only if that adds nothing.
- The ECO runs three rounds. The second and third read the previous round's
  database and the parasitics extracted from it, and also reroute the nets
  of every earlier router step's violations.
- eco/b0_vt.tcl runs after the second and after the third round.

The scripts are those of commit f387fb7. Every step ran in
flow variant b0 on route-09's final database, at 12 threads for the first
two rounds and the first Vt session and at 14 after them, alone on the
machine but for short queries.

Steps
-----

Figures of the ECO's own sessions (flow SDC with constraints/b0.sdc,
extracted parasitics after each round's routing, slow corner for setup and
transition, 10 ps of hold uncertainty):

===============  =========  =============  =================  ==============  ===============
step             wall time  setup WNS      pins (nets) over   cells added /   router passes
                            (ends)         110 ps, worst      resized /
                                                              moved
===============  =========  =============  =================  ==============  ===============
A0 (route-09)    .          +3.2 ps        918 (245), 148.4   .               .
first round      27.0 min   -26.7 ps (37)  72 (12), 137.7     134 / 196 / 102 1,398 to 15 in 8
second round     13.1 min   -32.0 ps (41)  8 (4), 158.9       8 / 12 / 6      206 to 0 in 6
Vt session       9.5 min    +4.8 ps        4 (1), 150.3       19 Vt swaps     133 to 0 in 4
third round      8.6 min    -7.2 ps (12)   1 (1), 133.2       1 / 1 / 1       73 to 0 in 6
Vt session       3.7 min    +6.3 ps        1 (1), 133.2       2 Vt swaps      22 to 0 in 2
final report     3.7 min    .              .                  .               .
and GDS
===============  =========  =============  =================  ==============  ===============

Hold at the fast corner went from -2.0 ps (2 endpoints) to +2.1 ps in the
first round and stayed there. The first round buffered 73 nets: the resizer's
net repair added 125 buffers, and 3 nets that it left were split. The
second round found net21552 over the limit again, at 137.7 ps behind its
BUFx24 driver, and the net repair put a BUFx3 at x = 92.7 um, 66 um from
the far loads (the session read 45.4 ps on the driver's net, with no
parasitics on the new net), whose net came out of routing at 158.9 ps. The third round split that net with a buffer
halfway to its loads, which cleared it. The Vt sessions found 41 and 4 nets
without wires after their incremental global route, and routed them again.

Sign-off
--------

`signoff run signoff/scp_b0.toml --record` (14 jobs, 15.8 minutes) gave
SIGNOFF FAIL with 24 groups passing, the frozen, parasitics, clocks and IR
groups among them:

=========================================  ===============  ===============
sign-off figure                            b0-04            b0-05
=========================================  ===============  ===============
setup WNS, func, slow / typical / fast     -1.1 ps / . /    +6.3 / +180.3 /
                                           .                +262.7 ps
hold WNS, fast / typical / slow            +2.1 / . /       +2.1 / +7.9 /
                                           +12.9 ps         +13.3 ps
data-net transition over 110 ps, slow      27 pins, 151.4   2 pins, 133.2
                                           ps               ps
register clock-pin slew, typical           53.2 ps          52.7 ps
router-rule violations                     1,170            1,160
deck errors (46 of 228 windows)            244              247
LVS shorts                                 12               4
IR drop VDD / VSS                          2.90% / 2.63%    2.90% / 2.63%
=========================================  ===============  ===============

The slack group failed only because its pending row (b0-04's setup miss) no
longer applied. The two pins over the limit are an SRAM data input
(u_core.u_lsu.u_data_way0_low.u_macro/wd_in[21], 133.2 ps) and the output
port ahb_hrdata[10] (116.4 ps at the slow corner only). The first was
110.4 ps after the second round and was rerouted in the third. Of the four
shorts, three are A0's (M2) and one lies between a register-file clock leaf
and net22945 on M4, from the ECO's reroute. The router-rule violations are
mostly A0's (1,160: 958 corner spacing, 159 end-of-line keep-out, 33
end-of-line spacing, 6 M4 spacing, 4 shorts).

Own checks
----------

scripts/own_checks.sh on the B0 database passed the scan shift, reset, SLVT
share (7.54% of cells), hold-buffer share (637, 0.76% of cell area),
utilization (60.67%) and the ECO count (0.23% of cells added, 0.17% moved,
against 3% and 2%). The clock-tree check failed as in A0, on the frozen
tree: skew 54.4 ps and latest arrival 320.7 ps at the slow corner, 46.2 and
201.6 ps at the fast corner.

What is open
------------

B0 meets setup, hold at 10 ps of uncertainty, the ECO bounds and the frozen
table, and misses the 110 ps transition limit on two pins after its third
attempt (b0-03, b0-04, b0-05). Routing, DRC and LVS carry A0's misses and
one short of the ECO's own reroute. A fourth round would reach the SRAM pin
again, and each reroute around held wires can bring a new miss, as the
rounds above show.
