b0-03: the B0 ECO on route-09's database, buffers between driver and loads
===========================================================================

The B0 scripts of commit 9b86244 ran on route-09's final database at 10
threads, alone on the machine: the order of b0-02, with every net that no
size fixed split among buffers placed halfway between the driver and each
group of up to 12 loads, and the Vt session started inside an incremental
global route. A0 needed the same as in b0-02: 918 pins on 245 nets over
110 ps (worst 148.4 ps) and 2 hold endpoints under 0 at 10 ps of uncertainty
(-2.0 ps, fast corner).

Steps
-----

==========================  =========  ==================================================
step                        wall time  result
==========================  =========  ==================================================
ECO and reroute             35.1 min   183 drivers resized, 73 nets split over 87
                                       buffers, 6 hold buffers, 23 cells sized for setup
                                       (25 endpoints, before routing); 487 nets rerouted:
                                       1,297, 168, 89, 15, 15, 11, 11 and 11 violations
                                       in 28.1 min, peak 30.8 GB
Vt session                  3.3 min    14 swaps (setup and 11 transition nets)
final report and GDS        5.7 min
==========================  =========  ==================================================

The ECO's own figures (flow SDC with constraints/b0.sdc, slow corner for
setup and transition):

============================  ==============  ===============  ===============
figure                        A0              after routing    after Vt swaps
============================  ==============  ===============  ===============
setup WNS                     +3.2 ps         -25.6 ps (37)    +0.6 ps
hold WNS, slow / fast         +6.6 / -2.0 ps  +12.9 / +2.1 ps  +12.9 / +2.1 ps
pins over 110 ps (nets)       918 (245)       69 (11)          60 (5)
worst transition              148.4 ps        147.5 ps         146.6 ps
cells added / resized /       .               93 / 189 / 98    0 / 0 / 0
moved                                                          (14 swapped)
============================  ==============  ===============  ===============

Placing the buffers between driver and loads took the worst transition after
routing from b0-02's 224.3 ps to 147.5 ps and setup from -70.3 to -25.6 ps,
and the Vt swaps on B0's own extraction met setup. The five nets left over
110 ps are the scan-enable tree (three placement buffers at 141 to 150 ps)
and the register-file clock gates' scan-enable pins at about 130 ps. These
nets had been split in the ECO, and their loads are clock gates, which B0
freezes with the tree.

Sign-off
--------

`signoff run signoff/scp_b0.toml --record` (12 jobs, 21.6 minutes) gave
SIGNOFF FAIL. Setup and hold met at every corner in both modes, the frozen
group passed (ports, pins, outline, clock tree and logic against A0's final
database), and clock slew passed; the slack, clocks and record groups failed
only on pending rows that no longer applied. The Vt session's incremental
global route had removed the wires of the 29 nets on its swapped cells, so
parasitics (29 nets without), LVS (29 opens) and routing failed on them. The
other misses:

=========================================  ==========================
sign-off figure                            b0-03
=========================================  ==========================
data-net transition over 110 ps, slow      22 pins, worst 130 ps (clock-gate
                                           scan-enable pins)
router-rule violations                     1,148 (925 corner spacing, 205
                                           end-of-line, 12 shorts, 6 spacing)
deck errors (46 of 228 windows)            241
LVS                                        12 shorts, 29 opens
=========================================  ==========================

The own checks gave 0.15% of cells added and 0.16% moved against A0, hold
buffers at 0.76% of cell area (eco_count passes), and the clock tree at
54.4 ps of skew and 321.0 ps of insertion at the slow corner, as A0's.

The Vt session was changed to route the nets left without wires, with every
other wire held (commit 5ec3f52). Because the session had already written
its database, that fix was run on b0-03's database as b0-04.
