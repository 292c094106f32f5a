b1-01: B1's stage on a development database
============================================

This run developed ``make b1`` (eco/b1.tcl, flow/b1.mk) and ``make
b1-synth``. It ran on a development database, not on the B0 that the flow
builds with spares: release 1.0's B0 with the 44 spare islands of a
placement trial put into its free sites after routing, fillers removed
around them and the spare tie nets left unrouted. Its logic is that of
B0, so the join and the mapping carry over to the B0 built with spares,
while the places of the spares and the routing around them do not.

The stage ran as::

  make b1 BUILD=SCRATCH/work B1_DIR=SCRATCH/b1 B1_BASE=DEV.odb \
    B1_SDC=B0.sdc B1_SPEF=B0.spef

at the stage's default of 4 threads, beside the main flow, and ``make
b1-synth`` on a copy of the sources patched with eco/b1.patch (2 min 10 s).

The join
--------

The slave's decode of bad transfers is the net ``_054626_``, the output of
the OR5x1 ``_103001_`` (SLVT) at (76.5, 116.1) um. Its inputs are
``ahb_hsize[2]``, ``ahb_hsize[0]``, ``ahb_haddr[1:0]`` through their input
buffers and ``ahb_hsize[1]`` through an inverter, and it feeds the AND5 and
the OA33 that load the one-hot state bits 1 and 3. It is the only net whose
cone holds exactly those five ports and that feeds logic depending on more.
The stage finds it so, and proves it by STA's simulation of all 32 values
of the five ports against ``(hsize != 3'b010) || (haddr[1:0] != 0)``. A
Yosys SAT proof of the extracted cone with the Liberty functions gives the
same, and fails once the reference reads ``hsize != 3'b011``.

The new term is mapped by hand onto the cells that every island holds:

=================  ========  ==================================================
gate               cell      function
=================  ========  ==================================================
upper_clear_8_7    NOR2x1    haddr[8:7] both low
upper_clear_10_9   NOR2x1    haddr[10:9] both low
upper_set          NAND2x1   any of haddr[10:7] high
upper_clear        NOR2x1    haddr[11:7] all low
write_upper_n      NAND2x1   not (hwrite and haddr[11:7] low)
lower_or           AO22x1    first term of the haddr[6:2] decode
lower_high         AO22x1
lower_and_n        AOI21x1
lower_mix          OAI21x1
lower_top_n        AOI21x1
lower_low          AOI22x1
lower_match        NOR2x1    haddr[6:2] in {0, 2, 4, 5, 6, 9, 17, 19, 21}
lower_miss         INVx2     its inverse
bad_n              INVx2     the old decode, inverted
bad_new            OAI21x1   bad or (hwrite and read_only), to the old loads
=================  ========  ==================================================

The haddr[6:2] decode is a tree of seven gates, the smallest with a
two-input gate at its top that a search over trees of these cells found.
Before routing, the stage evaluates the rewired connections of the database for all 4,096
values of ``haddr[11:2]``, ``hwrite`` and the old decode, and 23 cases
through STA's simulation (4,119 cases, no miss). Both checks stop the
stage on a wrong input: with ``lower_or``'s B2 on haddr5 in place of haddr6
the rewiring check failed 2 of 4,119 cases (a write to 0x009), and with the
expected decode read as ``hsize != 3'b011`` the join was refused.

On B0's parasitics, the paths through the join have 1,170.6 ps of setup
slack at the slow corner (to state bit 1) and 14.5 ps of hold slack at the
fast corner (to state bit 3). The old decode now reaches the state logic
through an inverter and the OAI21, and the new term through up to six
gates, so these paths only grow longer, which can cost setup but not hold.
The two figures come from a session of the final script, which prints them
since this run.

Spares used
-----------

All 15 come from island 0, beside the slave (centre (79.7, 114.2) um).
Distances are Manhattan, centre to centre, to the OR5x1 that drives the
join, and to the nearest other cell on the spare's nets:

=================  ====================  ==========  ============================
gate               spare                 to OR5x1    nearest logic
=================  ====================  ==========  ============================
upper_clear_8_7    spare_i00_nor2x1_1    5.29 um     4.13 um, input458
upper_clear_10_9   spare_i00_nor2x1_2    5.78 um     1.73 um, _073279_
upper_set          spare_i00_nand2x1_0   6.10 um     .
upper_clear        spare_i00_nor2x1_3    4.00 um     1.43 um, input450
write_upper_n      spare_i00_nand2x1_3   5.89 um     2.62 um, input498
lower_or           spare_i00_ao22x1_1    3.11 um     3.67 um, input454
lower_high         spare_i00_ao22x1_0    1.54 um     3.13 um, input452
lower_and_n        spare_i00_aoi21x1_1   2.65 um     3.27 um, input452
lower_mix          spare_i00_oai21x1_1   4.91 um     3.32 um, input452
lower_top_n        spare_i00_aoi21x1_0   3.62 um     4.24 um, input454
lower_low          spare_i00_aoi22x1_1   2.75 um     2.62 um, input452
lower_match        spare_i00_nor2x1_0    5.99 um     .
lower_miss         spare_i00_invx2_0     6.64 um     .
bad_n              spare_i00_invx2_1     5.18 um     5.18 um, _103001_
bad_new            spare_i00_oai21x1_0   5.40 um     3.35 um, _103007_
=================  ====================  ==========  ============================

By master: NOR2x1 4, NAND2x1 2, AO22x1 2, AOI21x1 2, OAI21x1 2, AOI22x1 1,
INVx2 2 (all ``_ASAP7_75t_L``). No timing repair was made. The spare check
(scripts/spare_check.py with ``--used``) passed: 1,496 of 1,496 spares in
place, 15 used.

Routing
-------

The change touched 30 nets: the 15 new ones, the ten address nets and the
write net behind their input buffers, the join and the three tie nets of
island 0. Eleven of them had wires, which were destroyed.

The first attempt, on the development database as it was, did not finish.
Its router stopped in its third pass with DRT-1231 on the scan input of
``u_core.u_intake.entry[0][62]``, a flop beside island 29 whose net
(``_002108_``) the change did not touch. The stage destroyed that net's
wire and routed again, but the second route stayed at 288 violations from
its fifth pass to its 64th (208 M2 shorts, the rest end-of-line and
spacing). All but two of them lie between a spare, or its tie net, and a B0
wire routed across it before the spares went in, and the session then
stopped on unrouted nets. A trial showed why: the incremental global route
had given 129 of the 132 spare tie nets no guides, since it takes up only
nets whose pins changed. The stage now takes one load off every net without
wires before the incremental global route starts and puts it back after,
which gave all 132 their guides in a second trial.

The second attempt started from a copy of the development database in
which the wires of the 165 nets named in those violations and of
``_002108_`` were destroyed, as if they had been routed around the spares.
The stage routed 324 nets: 30 of the change and 298 without wires (132 tie
nets and 166 prepared ones, four of which are also among the 30). The router's passes,
with the kept clock nets' non-default rules off (537 nets):

====  ==============  ==========  =======  =======
pass  kind            violations  minutes  peak GB
====  ==============  ==========  =======  =======
0     optimization    1,462       12.9     21.4
1     optimization    111         13.0     21.4
2     optimization    41          0.8      21.4
3     guides tiles    2           0.6      22.7
4     guides tiles    2           0.0      22.7
5     stubborn tiles  0           0.7      22.7
====  ==============  ==========  =======  =======

The stage took 31 minutes to the fill stage, and the make, with the final
report and the GDS merge, 2,190 s (36.5 min) at 4 threads.

Sign-off
--------

``signoff run signoff/scp_b1.toml`` with ``-D b0`` on the development
database (unprepared) and ``-D b1`` on this run's results, 4 jobs:

===========  =======  ====================================================
group        result   figures
===========  =======  ====================================================
equiv        PASS     6 of 6, against ``make b1-synth``'s netlist
rtl          PASS     6 of 6, against the patched RTL
structure    PASS     7 of 7, no entry for the spares
crossings    PASS     9 of 9, no entry for the spares
frozen       PASS     6 of 6, with 0 cells added, removed, resized or moved
                      and 360 nets rerouted
routing      PASS     5 of 5, 0 router violations
slack        PASS     36 of 36, setup func +3.5 / +199.5 / +270.3 ps
                      (slow / typical / fast), hold at the fast corner
                      +4.2 ps (func) and +3.6 ps (shift)
electrical   FAIL     11 of 13: place19118/A at 110.3 ps, slow corner,
                      both modes
lvs          PASS     7 of 7
drc          PASS     3 of 3, on 46 of the die's 228 windows
===========  =======  ====================================================

The other timing groups (corners, parasitics, clocks, sdc, constrained,
exceptions) passed. Sign-off counts 360 rerouted nets against the stage's
324, since the router also moved neighbours.

The transition miss is not the change's. Net ``_025984_`` (an AND3x4 at
x = 62 um driving 13 loads out to x = 22 um, 70 um from island 0) keeps its
wire exactly as in B0, and its extracted capacitance rose from 9.681 to
9.756 fF because two of the prepared nets (``_037870_``, ``net22504``) were
routed beside it. The B0 built with spares needs no such preparation.

What is open
------------

The development database needed a preparation (the wires across the
inserted spares) that the B0 built with spares does not, and the transition
miss above comes from it. DRT-1231 was met and handled on the first
attempt, and the in-session retry then ran to its end, so the retry itself
works. The stage holds no timing repair with spare buffers, since the
change's own paths need none and the one miss of this run lies outside
them.
