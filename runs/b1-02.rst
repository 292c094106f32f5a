b1-02: B1 in metal alone on B0's final database with spares
============================================================

``make b1 B1_BASE=FILE`` on 2026-12-23, 03:02 to 03:30 UTC, at 4 threads,
where FILE is a copy of spares-01's B0 (build/b0/scp_b0.odb with its .sdc
and .spef, copied before the run so that the make did not look at A0's
stamps), then ``make b1-synth`` for the equivalence check and
``signoff run signoff/scp_b1.toml``, first without and then with
``--record``. Both sign-off runs gave the same figures; the first failed only
its record item, since runs/signoff.csv had no row for scp_b1 yet.

**SIGNOFF PASS scp_b1: 29 passed** (``--record``, 10 jobs, 13.5 min; lock 2
of 2, frozen 6 of 6, equiv and rtl 6 of 6 each against the patched RTL, bench
15 of 15 with the readonly run).

The change
----------

The join is the net ``_054626_``, driven by an OR5x1 whose cone is the
slave's bad-transfer decode (another ``hsize``, an unaligned address). The
stage checks the rewired decode against the read-only list over 4,119
address and direction cases before it edits. Fifteen spares of the island
beside the slave's state register (island 0) make the new term
``bad | (hwrite & read_only(haddr[11:2]))``:

=================  ===================  ========================
gate               spare                from the join's driver
=================  ===================  ========================
upper_clear_8_7    spare_i00_nor2x1_1   4.91 um
upper_clear_10_9   spare_i00_nor2x1_0   4.91 um
upper_set          spare_i00_nand2x1_2  4.54 um
upper_clear        spare_i00_nor2x1_3   5.29 um
write_upper_n      spare_i00_nand2x1_3  5.18 um
lower_or           spare_i00_ao22x1_0   2.67 um
lower_high         spare_i00_ao22x1_1   3.43 um
lower_and_n        spare_i00_aoi21x1_1  3.19 um
lower_mix          spare_i00_oai21x1_0  3.62 um
lower_top_n        spare_i00_aoi21x1_0  3.13 um
lower_low          spare_i00_aoi22x1_1  2.11 um
lower_match        spare_i00_nor2x1_2   5.56 um
lower_miss         spare_i00_invx2_0    6.21 um
bad_n              spare_i00_invx2_2    5.89 um
bad_new            spare_i00_oai21x1_1  3.94 um
=================  ===================  ========================

By master: NOR2x1 4, NAND2x1 2, AO22x1 2, AOI21x1 2, OAI21x1 2, AOI22x1 1,
INVx2 2. Distances are Manhattan, centre to centre. No timing repair was
needed.

Routing
-------

30 nets changed, 15 of them with wires, which were destroyed; the router ran
with every other wire a regular wire and the kept clock nets' non-default
rules off (498 nets), and they were put back after. Its passes: 31, 4, 4
and 0 violations in 22 minutes (peak 21.4 GB). No DRT-1231 stop. Sign-off
counts 33 nets rerouted and 0 cells added, removed, resized or moved; the
frozen group keeps ports, pins, pin order, outline, clock tree and base
layers (fill included).

Figures
-------

==========================================  ==========================
figure                                      B1
==========================================  ==========================
setup, func, slow / typical / fast          +8.1 / +179.6 / +253.2 ps, TNS 0
hold at 10 ps, fast corner, func / shift    +4.9 / +4.9 ps
worst data-net transition slow / typ / fast 109.9 / 103.6 / 108.1 ps (limit 110)
routing                                     0 violations, 0 shorts, 0 opens
DRC deck, LVS                               0 markers judged, 0 shorts, 0 opens
IR drop VDD / VSS                           2.88 / 2.61%
spare check (own, ``--used``)               1,496 in place, 15 used
own checks                                  11 passed, 0 failed, 2 listed misses
stage wall time                             1,656 s (27.6 min) at 4 threads
==========================================  ==========================

The worst setup and hold paths are B0's; the new decode sits on ``hclk``
paths with 2.5 ns.

Not done in this run
--------------------

eco/b1.tcl was edited while this run was going (its trials on a development
database went on beside it), so the committed script is not exactly the
one that this run read. Run b1-03, meant to repeat the stage with the
committed script, read a half-edited copy of it and stopped after the
detailed route (runs/b1-03.rst).


B1's views and its release run, and ``make b1`` as part of one ``make
signoff`` from an empty build (release 1.1).
