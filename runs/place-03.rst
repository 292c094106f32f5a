place-03: placement after the first timing changes
==================================================

The flow ran ``make place`` (8 threads) on the RTL of commit 3dad54f. Against
place-02 the RTL compares the store buffer in EX and registers the result,
registers the store bound, feeds the multiplier and divider from the EX
operand registers instead of the bypass, gives each context its own generator
update unit, and turns the intake skid buffer into a two-entry ring. It also
carries the signed credit count of the second review. Clock tree and routing
were not part of the run.

Synthesis gave 57,372 cells, 4,300 more than place-02, most of them in the two
added generator update units. The floorplan generator sized the core at
185.11 x 115.56 um for 7,228.5 um2 of cells and 4,340.5 um2 of macros.

Results
-------

=============================  ==============  ==============
figure                         place-02        place-03
=============================  ==============  ==============
cells at synthesis             53,049          57,372
core (um)                      181.87 x 113.40 185.11 x 115.56
design area (um2)              8,101 cells     12,782 with macros
setup WNS, slow corner         -295.2 ps       -265.2 ps
setup TNS, slow corner         -429,701 ps     -212,526 ps
failing endpoints              2,254           1,506
hold WNS, fast corner          -11.3 ps        -8.8 ps
=============================  ==============  ==============

Timing is taken with ideal clocks and placement parasitics, with OCV,
uncertainty, scan flops and clock gates in. The failing endpoints were
counted with ``report_checks -endpoint_path_count 1 -group_path_count 4000``
on ``3_place.odb``.

Diagnosis
---------

TNS halved, but the worst path moved little. Every one of the 1,506 failing
endpoints has its worst path from ``u_core.u_lsu.mem_addr``. They share a
prefix of about 530 ps, an address compare in MEM::

  u_core.u_lsu.mem_addr[5]$_DFFE_PP_/QN     63.1
  place25167/Y (BUFx6f, fanout 8)          138.5
  _057155_/Y (NAND2x2, fanout 8)           221.8
  _057584_/Y (AO221x1)                     526.9

From there the paths split. The MEM stall reaches the pipeline enables
(``de_vec`` -213 ps, ``mem_pc`` -211 ps, ``de_instr`` -207 ps), the LRU and
valid updates of the cache state (-210 ps) and the refill registers; the row
forwarding select (fanout 32) reaches the load word, the byte extract and the
WB result and vector operands (-265 ps).

Next step
---------

Compute the MEM-stage address compares (refill line, write-row forwarding)
one cycle early into flops, for the access entering MEM and for the access
held there, and pick at use with a registered bit. Take the row decode of the
LRU update from a registered one-hot.
