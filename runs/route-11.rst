route-11: closing edits before the detailed route, and the stock router to its end
====================================================================================

The closing edits move ahead of the detailed route, onto the global route,
and the stock detailed router runs to its end, so that no net is rerouted
around wires held as special wires (the plan's section on routing and
closure). The run continued signoff-01's build on 2026-12-21: its synthesis,
placement, tree and global route (commit 08fea2d, 5_1_grt.odb of signoff-01,
kept as 5_1_grt_base.odb) are unchanged, and the stages ``route-prep``,
``route``, ``route-eco`` and ``final`` ran with the flow of commit 8af0fc1.
The build's flow/eco_procs.tcl was the one of c20f66f, without the
procedures that 8af0fc1 adds for B0, which no A0 stage calls. OpenROAD 26Q2;
the router at 12 threads, the other steps at 14. A 24 GB swap file was on
as a guard against the router being killed for memory; the memory log
(every 30 s) shows whether it was used.

Edits on the global route (``route-prep``)
------------------------------------------

Figures on the global router's estimate, slow corner for setup:

=====================================  ==================  ==================
figure                                 before              after
=====================================  ==================  ==================
setup WNS / TNS, slow corner           -1.1 / -2.2 ps      +5.8 / 0 ps
hold WNS, slow / fast corner           -0.6 / -15.8 ps     +23.2 / +10.8 ps
pins over 150 ps (data nets)           37 (5), worst       1 (1): the port
                                       217.9 ps            ahb_hrdata[16],
                                                           203.7 ps
SLVT cells                             .                   4,621 of 61,181
                                                           (7.55%)
=====================================  ==================  ==================

The "before" figures are read after the clock-tree edits (first session,
flow/route_prep_clock.tcl), which split the two leaves whose register
clock pins were over 62 ps on the estimate (73.5 to 75.7 ps), moved four
late clock-gate subtrees to earlier taps, removed four balance buffers of a
fifth and delayed five early taps by one buffer: 3 cells added, 4 removed.
Those edits took fast-corner hold from +10.0 to -15.8 ps at two endpoints.
The repair session (flow/route_prep.tcl, 3 minutes) then ran
``repair_design`` at a 20% slew margin (155 nets over 120 ps: 245 buffers
in 133 nets, 25 cells resized), setup repair (12 buffers, 28 cells resized,
26 of them Vt swaps) and hold repair (45 hold buffers at a 12 ps margin):
302 cells added, 27 resized, 25 swapped, 7 moved in legalization. The
stage took 4.7 minutes in all.

The one pin left over 150 ps on the estimate is the output port
ahb_hrdata[16], whose BUFx24 port buffer sits 41 um from its pin; the
extracted figure decides whether the post-route round touches it.

Detailed route (``route``)
--------------------------

The stock ``detailed_route`` with no bound on its passes (the flow's
``DETAILED_ROUTE_END_ITERATION`` unset), 12 threads, alone on the machine
but for a CI run (3 threads) during its third pass. From
reports/router_passes.txt, written by scripts/router_passes.py from the
router's log:

====  ==============  ==========  =======  ======================================
pass  kind            violations  minutes  largest rules and layers left
====  ==============  ==========  =======  ======================================
0     optimization    18,803      38.6     M2 end-of-line keep-out 5,664,
                                           re-checks 3,439 on M2 and 2,445 on M3,
                                           M3 spacing 861, M2 shorts 797
1     optimization    2,202       67.2     M2 end-of-line keep-out 801, M3
                                           spacing 330, M2 end-of-line 144
2     optimization    1,708       54.1     M2 end-of-line keep-out 618, M3
                                           spacing 258, M2 end-of-line 121
3     optimization    48          28.8     M2 end-of-line keep-out 15, M3
                                           spacing 5, M2 end-of-line 4
4     guides tiles    2           6.8      V5 cut spacing 1, M3 spacing 1
5     guides tiles    2           1.2      the same two
6     stubborn tiles  0           8.0      none
====  ==============  ==========  =======  ======================================

The passes took 204.7 minutes; the stage (``make route``) took 3.46 hours
(12,471 s) with pin access, the copy of the result and the pass table. The
router's own peak was 25.5 GB (pass 1 on), the process's 26.7 GB, so the
stubborn-tile pass fitted in the machine's 48 GB with room to spare at 12
threads; the swap file was never used. Signoff-01's bounded router at 14
threads had left 18,344 and 2,207 after the same first two passes.

RESULTS

What follows
------------

FOLLOWS
