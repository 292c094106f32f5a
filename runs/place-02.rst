place-02: placement with three contexts
=======================================

The flow ran ``make place`` on the RTL of commit 257e081, which sets
NUM_CONTEXTS to 3, with the same flow scripts as place-01. It reached
detailed placement. Clock tree and routing were not run.

Synthesis gave 53,049 cells, of which 8,266 are flops and 173 clock gates
(9,629 and 228 in place-01), and the generator sized the core at 181.87 x 113.40 um, close to the planned
179 x 112 um. The hierarchical count puts 47,119 cells in ``u_core``, with
4,434 for each context, 9,330 for the load/store unit and 7,643 for the
multiplier.

Results
-------

=============================  ==============  ==============
figure                         place-01        place-02
=============================  ==============  ==============
cells at synthesis             60,991          53,049
core (um)                      189.54 x 118.26 181.87 x 113.40
cells placed (no taps, macros) 66,717          58,814
SLVT cells                     6,140 (9.2%)    5,313 (9.0%)
utilization, macros included   60.3%           60.3%
setup WNS, slow corner         -352.1 ps       -295.2 ps
setup TNS, slow corner         -591,754 ps     -429,701 ps
failing endpoints              2,531           2,254
below -55 ps                   2,402           2,069
hold WNS, fast corner          -6.3 ps         -11.3 ps
routing overflow estimate      0.41% tiles     0.43% tiles
=============================  ==============  ==============

Timing is taken with ideal clocks and placement parasitics, with OCV,
uncertainty, scan flops and clock gates in.

The worst path now starts at the MEM-stage address and ends on the WB
vector operand registers, through the load data selection::

  u_core.u_lsu.mem_addr[5]$_DFFE_PP_/QN        86.5
  _52941_/Y (OR3x4, fanout 17)                235.2
  place20646/Y (BUFx3, fanout 30)             687.8
  _88499_/Y (AO21x1)                         1229.6
  u_core.wb_vec_operand_a[14]$_DFFE_PP_/D    1342.1   slack -295.2

The failing endpoints are the same register groups as in place-01: the WB
result and vector operands (-295 ps), ``mem_vec`` and ``mem_pc`` (-270 ps),
the refill and store-buffer registers (-267 ps and -257 ps), the multiplier
partial products (-263 ps), the cache LRU bits (-254 ps) and the intake
entries (-241 ps). Every one of them is loaded under the MEM stall or takes
the load data in MEM, so the RTL must shorten these two paths before the
flow can reach its placement goal of -55 ps.

Checks
------

The flow checks after global placement were clean, the floorplan check
passed (``core 181.87 x 113.40 um, sized at 54.1%, placed 60.3%``, ``16
chains, 107 to 544 flops``), and the early sign-off run on
``3_3_place_gp.odb`` passed lock, placement, exceptions, constrained and sdc
(``figures: timed_endpoints=43625 exceptions=7 excepted_endpoints=338
max_delays_ns=1.111``).

Stage times on 8 threads: synthesis 4.5 minutes, cell count by unit 3.3,
floorplan 7.5 (of which 6.1 is timing repair at the floorplan), global
placement 10.9, resize 3.8 and detailed placement 4.1.

The stock post-placement repair (``place_repair_timing`` with
TNS_END_PERCENT = 5) was tried on this database to see what the flow alone
can recover. It was still in its first iteration after 6 minutes and was
stopped, so no figure was taken from it.

Not checked: hold after the tree, routing, and the macro clock taps.
