place-01: first placement of the full RTL
==========================================

The flow ran ``make place`` on the RTL of commit fd2e865 (NUM_CONTEXTS = 4),
with the constraints, floorplan generator, grid and scan scripts of the
working tree on 2026-12-20. It reached detailed placement
(``3_place.odb``). Clock tree and routing were not run.

Synthesis and outline
---------------------

Flat synthesis gave 60,991 cells, of which 9,629 are flops and 228 clock
gates, and 7,785 um2 of standard cells beside the 4,340.5 um2 of the ten
macros. This is 22% over the planned 50,000 cells. The hierarchical count
(``synth_units.txt``) puts 53,623 cells in ``u_core``, of which each context
(register file and read multiplexers) is 4,434, the load/store unit 9,045 and
the multiplier 7,643.

The generator sized the core at 189.54 x 118.26 um (54.1% of the synthesized
area) and placed the macros and pin regions as planned.

Placement
---------

=============================  ================
figure                         place-01
=============================  ================
cells (no taps, no macros)     66,717
SLVT cells                     6,140 (9.2%)
design area, macros included   13,522 um2 (60.3%)
setup WNS, slow corner         -352.1 ps
setup TNS, slow corner         -591,754 ps
hold WNS, fast corner          -6.3 ps
routing overflow estimate      293 tiles (0.41%)
=============================  ================

Timing is taken with ideal clocks and placement parasitics, with OCV,
uncertainty, scan flops and clock gates in. Hold is not repaired before the
clock tree. The placer reported ``GPL-0089 Routability finished. Reverting to
minimal observed routing congestion, could not reach target.``

The worst path runs from the store-buffer address compare in MEM through the
stall into the enables of every pipeline register::

  u_core.u_lsu.mem_addr[7]$_DFFE_PP_/QN       71.6
  _060709_/Y (XOR2x2)                         273.1
  _060728_/Y (OR4x1)                          444.6
  _062132_/Y (AND2x6)                        1032.4
  place20647/Y (BUFx6f, fanout 43)           1267.6
  u_core.wb_vec_instr[33]$_DFFE_PP_/D        1401.7   slack -352.1

In the RTL this is ``buffer_overlap`` and ``buffer_cover`` into
``early_stall`` and ``mem_stall`` (scp_lsu.sv), then ``mem_advance``,
``mem_ready`` and ``ex_advance`` (scp_core.sv), which load the EX, MEM and WB
registers. The 400 worst endpoints, down to -310 ps, lie in 29 register
groups that are all loaded under this stall, among them ``wb_vec_instr``,
``wb_result``, ``u_cache_state.lru``, ``wb_vec_operand_a`` and ``_b``,
``mem_vec``, ``ex_vec``, ``mem_store_data`` and the store-buffer entries.
About 960 ps of the path is compare and stall logic and 300 ps the fanout of
the enable. Of 2,531 failing endpoints, 2,402 miss by more than 55 ps and
1,815 by more than 200 ps, including 652 generator registers
(``g_generators[*].g_present``, -300 ps). The fix belongs in the RTL: the
store-buffer compare can be made in EX on the address and registered, and
the ready chain from MEM back to DE can be broken by a registered hold.

Checks
------

The flow checks after global placement were clean. The floorplan check
passed (``check_floorplan: core 189.54 x 118.26 um, sized at 54.1%, placed
60.3%``, ``16 chains, 107 to 635 flops``). The early sign-off run on
``3_3_place_gp.odb`` passed lock, placement (taps), exceptions, constrained
and sdc::

  PASS  constrained  19 of 19 items passed, 130 s
  PASS  sdc          23 of 23 items passed, 131 s
  figures: timed_endpoints=50605 exceptions=7 excepted_endpoints=338 max_delays_ns=1.111

Stage times on 8 threads
------------------------

=========================  ========
stage                      minutes
=========================  ========
synthesis                  4.5
cell count by unit         2.8
floorplan (2_1 to 2_4)     4.2
global placement           9.8
resize                     4.0
detailed placement         3.8
=========================  ========

Not checked: hold after the tree, routing, the macro clock taps and the
shift-mode hold on ``scan_en`` into hclk flops.
