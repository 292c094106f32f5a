b0-04: b0-03's database through the corrected Vt session
=========================================================

eco/b0_vt.tcl of commit 5ec3f52 ran on a copy of b0-03's final fill database
at 6 threads, as flow variant b0r. It found no further swap (setup +0.6 ps,
5 nets over 110 ps that no faster Vt fixes) and 29 nets without wires, which
it routed with every other wire held: 103, 10, 14 and 0 violations in four
passes, 14.7 minutes in all. The flow's final report and GDS merge followed
(variant b0r), and the result was copied to build/b0 for sign-off.

`signoff run signoff/scp_b0.toml --record` (12 jobs, 22.4 minutes, beside CI
and the B0 views) gave SIGNOFF FAIL with 23 groups passing, the frozen and
parasitics groups among them, and no open net. The clocks and record groups
failed only on pending rows that no longer applied.

=========================================  ===============  ===============
sign-off figure                            b0-03            b0-04
=========================================  ===============  ===============
setup WNS, func, slow corner               met              -1.1 ps (1 endpoint)
hold WNS, fast / slow                      met              +2.1 / +12.9 ps
data-net transition over 110 ps, slow      22 pins, 130 ps  27 pins, 151.4 ps
register clock-pin slew, typical           met              53.2 ps
nets without wires                         29               0
router-rule violations                     1,148            1,170
deck errors (46 of 228 windows)            241              244
LVS shorts                                 12               12
IR drop VDD / VSS                          .                2.90% / 2.63%
=========================================  ===============  ===============

In b0-03 sign-off saw the 29 nets without wires, and so without their wire
load. Routed again, the scan-enable tree's buffer inputs read 151 ps, as the
ECO's own figures had (146.6 ps), and the path behind
u_core.u_lsu.mem_addr[14] ends 1.1 ps short at the slow corner. The own
checks gave 0.15% of cells added and 0.16% moved (eco_count), 637 hold
buffers at 0.76% of cell area and 7.49% SLVT. The views of this database
were built by `make views-b0` (19.5 minutes at 2 threads).
