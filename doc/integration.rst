Schwerin-SCP integration notes
==============================

Schwerin-SCP is delivered as a hard block, ``scp``, for placement in each
vector core. Its west edge faces the vector core's front end, which sends the
bundles. Its east edge abuts the vector engine. Its south edge faces the path
to the local SRAM arbiter, which lies across the core, and its north edge
carries the AHB-Lite port to the fabric, the clocks, the resets and the scan
ports. The signals and their protocols are specified in the manual
*Schwerin-SCP interface*. These notes give what the vector core must provide
and meet around the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
     - used by
   * - ``core_clk``
     - 900 MHz (1.111 ns)
     - shared with the vector engine and the local-memory arbiter
     - every port except the AHB-Lite port
   * - ``hclk``
     - 400 MHz (2.5 ns)
     - the fabric's clock, asynchronous to ``core_clk``
     - the AHB-Lite port
   * - both, in scan shift
     - 100 MHz (10 ns)
     - driven by the tester
     - scan chains

``core_clk`` enters on the north edge above the centre of the block. The
block's own tree has an insertion delay under 300 ps, and its registers on
port paths lie within 30 ps of the mean arrival. The port budgets below count
from that mean arrival, so the vector core's tree must clock the neighbouring
registers of the front end, the vector engine and the arbiter path at the
block's mean arrival.

Resets
------

``core_rst_n`` and ``hresetn`` are active low and asynchronous. Each passes a
two-stage synchronizer inside the block, and the wire from the pin to the
synchronizer is bounded at 1.111 ns. Either can be asserted alone.

``core_rst_n`` must be held low for at least three ``core_clk`` cycles with
the clock running. The core domain is in reset within three cycles of the fall
and leaves it at the second rising edge after the rise. Its outputs are
therefore not forced low at once: ``bundle_ready``, ``vec_valid``,
``vec_release`` and ``lmem_req_valid`` can still be driven in the first two
to three cycles after ``core_rst_n`` falls, and they are low from then until
the reset ends. The vector engine and the local-memory arbiter share
``core_rst_n`` and must drop their own transfers with it, so that no
acknowledge, refill beat or credit from before the reset reaches the block
after it. A core reset returns both ``CREDIT_INIT`` and the block's credit
count to 8, so the vector engine restarts with 8 credits.

``hresetn`` must likewise be held low for at least three ``hclk`` cycles with
``hclk`` running. An ``hclk`` reset leaves the core running, and a transfer
that it cuts is performed once or not at all. A transfer can be started in the
first ``hclk`` cycle after the reset ends, even after a reset of one cycle.

There is no required order between the two resets. A master on the fabric
that accesses the block while the core domain is in reset receives ERROR, so
software should start after ``core_rst_n`` has been released for at least two
``core_clk`` cycles.

Port timing
-----------

Every minimum delay is 0 ps, so the neighbour may change an input right at the
clock edge, and it must need no hold time at the block's output pin beyond its
own path. Each port is timed as driven or loaded by one BUFx4_ASAP7_75t_R and
4 fF, and a neighbour with a weaker driver or a larger load at the pin falls
outside the budget.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - neighbour's launch to the input pin, at most
     - neighbour's path from the output pin, with its setup, at most
   * - west
     - ``bundle_valid``, ``bundle_data`` in, ``bundle_ready`` out
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - east
     - ``vec_credit`` in, every ``vec_*`` output
     - ``core_clk``
     - 500 ps
     - 450 ps
   * - south
     - every ``lmem_*`` port
     - ``core_clk``
     - 560 ps
     - 560 ps
   * - north
     - every ``ahb_*`` port
     - ``hclk``
     - 1100 ps
     - 1100 ps
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out`` in functional operation
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - every edge
     - every port in scan shift
     - 10 ns
     - 2000 ps
     - 2000 ps

The south figures allow for the arbiter being across the core. ``lmem_ack``
sits at the east end of the south edge and ``vec_release`` at the south end of
the east edge, since one path joins them inside the block.

Vector engine and credits
-------------------------

The block sends a vector instruction only while it holds a credit. The credit
count starts at ``CREDIT_INIT`` (8 after a core reset, bits 7:0 of the
register) and the vector engine returns one credit for each cycle in which it
raises ``vec_credit``. The vector engine must provide ``CREDIT_INIT`` entries
of buffering and must never return more credits than it was given. A credit
returned in one cycle can be used in the next, so one vector instruction a
cycle is sustained when the round trip, from the cycle in which an
instruction leaves to the first cycle in which its credit can be used again,
is at most ``CREDIT_INIT`` cycles.

A vector engine with fewer than 8 instruction slots needs ``CREDIT_INIT``
written with its slot count after every core reset, before the first bundle
with a vector instruction arrives. A later write moves the block's credit count
by the change and keeps the credits in flight counted, so it can be made at
any time.

``vec_release`` is a one-cycle token for the oldest vector load that has not
yet been released. Tokens come in the order in which the loads left. The
vector engine keeps its own list of sent vector loads in that order, up to 128
of them, and releases the oldest on each token.

Local memory
------------

The local-memory side must meet these rules:

* A request is taken in a cycle in which ``lmem_req_valid`` and
  ``lmem_req_ready`` are both high. The block holds it unchanged until then.
* Each write is acknowledged by one ``lmem_ack`` pulse, in request order, any
  number of cycles later. Up to eight writes can be outstanding.
* A refill request (``lmem_req_write`` low) is answered with exactly two beats
  on ``lmem_rsp_data`` with ``lmem_rsp_valid`` high, bytes 0 to 15 of the line
  first, any number of cycles after the request and with any gap between them.
  At most one refill is outstanding.
* The response has no ready. The block takes every beat and every
  acknowledge.
* Transfers are dropped with ``core_rst_n``. The block ignores
  ``lmem_rsp_valid`` and ``lmem_ack`` while its core domain is in reset.

The block never sends a refill for a line that has a buffered store, so local
memory needs no ordering between reads and writes. The block sees no other
writer of local memory. After another agent writes it, software must run
FENCE.I, or write CONTROL.INVALIDATE, before loading from it.

AHB-Lite
--------

The block is an AHB-Lite slave on ``hclk`` that takes 32-bit transfers at
word-aligned addresses in a 4 KB window (``ahb_haddr[11:0]``). Every register
lives on ``core_clk`` and is reached through a request and acknowledge
crossing, so each transfer completes after several wait states, and the
master must accept any number of them. ERROR is returned for a transfer size
other than a word, an unaligned address, a register-file window access while
the block is not halted or for a context that is not present, and any access
while the core domain is in reset. The ERROR response takes the usual two
cycles. While ``hresetn`` is low, ``ahb_hreadyout`` is high and no transfer is
taken.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - use
   * - ``scan_en``
     - 1
     - shift enable, tied to 0 in functional operation
   * - ``scan_in``
     - 16
     - chain inputs
   * - ``scan_out``
     - 16
     - chain outputs

There are 16 chains. Chains 0 to 14 hold the ``core_clk`` flops and are
balanced, and chain 15 holds the ``hclk`` flops. Shift runs at 100 MHz on
both clocks. Every scan flop has only an inverting output, so each stage
inverts the shifted data, and the test program must expect a chain's output
inverted when its length is odd. The chain lengths and their order are
recorded with the scan run in runs/. The block's clock gates are transparent
while ``scan_en`` is high.

Power
-----

The block's supply pins are its M8 straps, ``VDD`` and ``VSS``. The vector
core's M9 straps must cross them, and the block's static IR drop is analysed
with its grid fed at those crossings. The limit of 3% per rail is the block's
own share from the M8 pins down. The drop in the vector core's grid and the
die's supply above M8 adds to it and must be budgeted at those levels. The
block uses M1 to M8, with signals on M2 to M7, so only M9 is free for routing
over it. The IR analysis takes 1.4 mW for each 256x64 macro and 0.7 mW for
each other macro.

Hand-off views
--------------

Both revisions, A0 and B0, are delivered with the same set of views. The
Makefile builds them from the checkout and the installed tools.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - the layout, merged with the macros
   * - LEF
     - the abstract for placement and routing of the vector core
   * - Liberty, SS and FF
     - the timing model of each corner, each written in a session of its own and from an SDC without a driving cell on the clock
   * - netlist (Verilog)
     - the final gate-level netlist, for equivalence and simulation
   * - SPEF, SS and FF
     - parasitics of the routed block
   * - SDC, ``func`` and ``shift``
     - the constraints of each mode, with the port budgets above

The timing reports and the run record of each revision go with the views.

The kit's SRAM macros have typical timing views only. Sign-off applies a 10%
derate to them, but every figure that rests on them is an estimate. This
covers the cache hit path, the queue read and write paths, the hold at the
macro inputs and the macros' share of the IR drop. No macro drives a port, so
the Liberty arcs at the ports do not pass through a macro.
