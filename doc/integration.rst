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
     - the fabric's clock, asynchronous to ``core_clk``; it may stop while no transfer is in progress
     - the AHB-Lite port
   * - both, in scan shift
     - 100 MHz (10 ns)
     - driven by the tester
     - scan chains

``core_clk`` enters on the north edge above the centre of the block. The
block's own tree is planned for an insertion delay under 300 ps, and its
registers on port paths lie within 30 ps of the mean arrival. In route-09 the
latest register clock pin is reached at 319.5 ps at SS, which the block lists
as open, and the port registers lie within 16.6 ps of the mean. The port
budgets below count from that mean arrival, so the vector core's tree must
clock the neighbouring registers of the front end, the vector engine and the
arbiter path at the block's mean arrival.

Resets
------

``core_rst_n`` and ``hresetn`` are active low and asynchronous.
``core_rst_n`` passes a two-stage synchronizer inside the block. ``hresetn``
resets the AHB slave at once and is released through another. The wire from
each pin to its synchronizer is bounded at 1.111 ns. Either can be asserted alone.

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
count to 8, unless a ``CREDIT_INIT`` write in progress at the reset completes
with OKAY after it, and the vector engine restarts with as many credits.

``hresetn`` must likewise be held low for at least three ``hclk`` cycles with
``hclk`` running. An ``hclk`` reset leaves the core running, and a transfer
that it cuts is performed once, with its data, or not at all. A transfer can
be started in the first ``hclk`` cycle after the reset ends.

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
* Stores keep one a cycle while each acknowledge comes at most four cycles
  after its request is taken.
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
while the core domain is in reset. A transfer started within three ``hclk``
cycles before the core reset ends can instead complete with OKAY after it, and
is then performed once. The ERROR response takes the usual two cycles. From
the fall of ``hresetn`` until the reset's release, ``ahb_hreadyout`` is high
and no transfer is taken.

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
while ``scan_en`` is high. The two flops of the AHB reset synchronizer clear
asynchronously and are on no chain.

Power
-----

The block's supply pins are its M8 straps, ``VDD`` and ``VSS``. The vector
core's M9 straps must cross them, and the block's static IR drop is analysed
with its grid fed at those crossings. The figures hold for M9 straps that run
north to south at a 43.2 um pitch, ``VDD`` at 11.88 um and ``VSS`` at 33.48 um
east of the block's west edge (its origin). The limit of 3% per rail is the block's
own share from the M8 pins down. The drop in the vector core's grid and the
die's supply above M8 adds to it and must be budgeted at those levels. The
block uses M1 to M8, with signals on M2 to M7, so only M9 is free for routing
over it. The IR analysis takes 1.4 mW for each 256x64 macro and 0.7 mW for
each other macro.

Hand-off views
--------------

The three revisions, A0, B0 and B1, are delivered with the same set of
views, built from the revision's routed database. ``make views-a0`` reads the
flow's final database and GDS (``6_final.odb``, ``6_final.gds``), ``make
views-b0`` reads the database and GDS of the B0 change (``build/b0/scp_b0.odb``,
``scp_b0.gds``), ``make views-b1`` those of the metal-only B1 change
(``build/b1/scp_b1.odb``, ``scp_b1.gds``), and ``make views`` builds all
three. The views are written to ``build/views/a0``, ``build/views/b0`` and
``build/views/b1`` and are not kept in the repository. B1 has B0's pins,
abstract and base layers; its ports behave as B0's except for the AHB
response to a write to a read-only register (*Schwerin-SCP interface*,
section *Configuration registers*).
Each view is written in an OpenROAD session of its own, with the platform
files of the installed flow. The sessions that write a SPEF, a Liberty model
or a timing report load the Liberty of one corner only. The SS corner is the
kit's 0.63 V and 100 C, and the FF corner its 0.77 V and 0 C.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - mode
     - contents
   * - ``scp.gds``
     -
     -
     - the final layout, merged with the cells and macros
   * - ``scp.lef``
     -
     -
     - abstract of 186.84 x 117.72 um, with the signal pins on M4 and M5,
       ``VDD`` and ``VSS`` on M8, and M1 to M8 obstructed over the whole
       block
   * - ``scp.v``
     -
     -
     - gate-level netlist without tap, fill and decap cells
   * - ``scp_power.v``
     -
     -
     - gate-level netlist with supply pins and every physical cell
   * - ``scp_slow.spef``, ``scp_fast.spef``
     - SS, FF
     -
     - parasitics extracted by OpenRCX with the platform's rules
   * - ``scp_func.sdc``, ``scp_shift.sdc``
     - SS and FF
     - func, shift
     - clocks and port constraints at the block's ports
   * - ``scp_slow.lib``, ``scp_fast.lib``
     - SS, FF
     - func
     - timing model of the block
   * - ``timing/MODE_CORNER.rpt``
     - SS, FF
     - func, shift
     - mean clock arrival, clock latency and skew, worst and total slack,
       and the worst port paths (setup at SS, hold at both corners)
   * - ``timing/context_CORNER.rpt``
     - SS, FF
     - func
     - the model's port paths timed against ``scp_func.sdc``
   * - ``models.txt``
     - SS, FF
     - func
     - the check of the two models against each other

Using the views
~~~~~~~~~~~~~~~

The LEF places the block as a hard macro. Only M9 is free for routing over
it, and the vector core's M9 straps connect to the ``VDD`` and ``VSS`` straps
on M8 where they cross. The GDS replaces the abstract when the core's layout
is streamed out.

The Liberty models are read by the vector core's implementation flow, the
slow model for the SS corner and the fast model for the FF corner. For each
input, a model gives setup and hold constraints against the rising edge of
its clock at the block's pin. For each output, it gives the clock-to-output
delay as a table over the load (1.44 to 92 fF). For ``core_clk`` and
``hclk`` it gives the earliest and latest clock path to the registers
(``min_clock_tree_path``, ``max_clock_tree_path``). The block has no
unregistered path from an input to an output, so the models contain no
combinational arcs. The models were written in func mode from the
constraints without ``set_driving_cell``, because the model would otherwise
count the driver in front of the clock pin into every arc. The following pins
have no setup or hold arc: ``scan_en`` (held at 0 in func mode),
``ahb_htrans[0]`` (not read), ``core_rst_n`` and ``hresetn`` (only the
1.111 ns bound, as a setup arc). The models list ``VDD`` and ``VSS`` as inputs
without arcs, and they must be connected as supplies only. ``models.txt``
records the check that every other input has both arcs, that every output
has a clock-to-output arc, and that each FF delay lies below the SS one
(``vec_valid`` at 1.44 fF: 420.2 ps at SS, 241.2 ps at FF, in route-09). A
failed check stops ``make``.

``write_timing_model`` leaves the derates out of the models. The top's
``set_timing_derate`` scales the block's clock-to-output arcs, but not its
setup and hold constraints, so a model reads the input paths better than flat
timing of the block. Timed against ``scp_func.sdc`` with derates of 5%, the
route-09 models gave these port slacks:

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - ports
     - flat block (ps)
     - model (ps)
   * - setup
     - SS
     - ``core_clk`` inputs
     - 21.7
     - 80.6
   * - setup
     - SS
     - ``core_clk`` outputs
     - 141.9
     - 129.6
   * - hold
     - FF
     - ``core_clk`` inputs
     - 11.8
     - 33.5
   * - hold
     - FF
     - ``hclk`` inputs
     - 10.0
     - 16.5
   * - hold
     - FF
     - ``core_clk`` outputs
     - 42.5
     - 41.1

The vector core must therefore repair its paths into the block with margins
of about 60 ps for setup and 25 ps for hold (route-09), and it must be signed
off flat. For flat timing, ``scp.v`` is read with the core's netlist, and each
SPEF with ``read_spef -corner CORNER -path INSTANCE``. ASAP7 has one set of
extraction rules, so the two SPEF files hold the same parasitics, which are
those of the flow's ``6_final.spef``. ``scp_power.v`` serves LVS of the
vector core.

The SDC files hold the block's clocks with their uncertainty (33 ps for
setup, and for hold 5 ps in A0's files and 10 ps in B0's and B1's), the
data-net transition limit (150 ps in A0's, 110 ps in B0's and B1's), the port delays, the BUFx4 driver and 4 fF load,
``scan_en`` at 0 in func mode, and the bounds on the resets and on the clock
crossings. They serve to time a model by itself and to check the vector
core's budgets. The budgets of *Port timing* count from the mean clock
arrival at the block's registers, which a port constraint cannot name. Each
SDC file therefore adds the mean insertion delay to every input delay and
subtracts it from every output delay. Late (``-max``) delays use the SS
insertion, and early (``-min``) delays the FF insertion. The insertion delays
are listed at the head of the file. Because of this, hold must be judged
against the SDC at the FF corner and setup at the SS corner. Derates and
every constraint on the block's own cells or pins are left out, which in
shift mode includes the bounds on the crossings.

Clock latency and port timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are those of the route-09 database, whose routing had not
passed the design-rule checks. The figures of each revision are in the
timing reports of its views.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers (ps)
     - earliest and latest register (ps)
     - model's clock tree path (ps)
   * - ``core_clk``
     - SS
     - 260.4
     - 211.2 to 319.5
     - 190.3 to 274.8
   * - ``core_clk``
     - FF
     - 154.7
     - 123.7 to 201.2
     - 118.5 to 188.7
   * - ``hclk``
     - SS
     - 67.0
     - 59.5 to 75.2
     - 47.7 to 56.5
   * - ``hclk``
     - FF
     - 39.0
     - 34.5 to 44.0
     - 29.8 to 35.6

The mean arrival and the register latencies count from the clock edge at the
input of the BUFx4 that drives the clock port, with the derates applied. The
model's clock tree paths start at the pin and carry no derate, so they are up
to 45 ps shorter at SS. The earliest clock pins are those of the SRAM macros,
which are clocked ahead of the flops. The vector core must clock the
neighbouring registers of every ``core_clk`` and ``hclk`` port later than
the clock at the block's pin by the mean arrival, at both corners. The
difference between the corners (106 ps for ``core_clk``) must be matched by
the core's own tree, or it is taken from the budgets.

Against the budgets of *Port timing*, the port paths of route-09 had these
worst slacks. A positive slack is margin that the block keeps, and the
vector core cannot use it.

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - ports
     - worst slack (ps)
     - port
   * - setup
     - SS
     - ``core_clk`` inputs
     - 21.7
     - ``bundle_valid``
   * - setup
     - SS
     - ``hclk`` inputs
     - 1072.2
     - ``ahb_hsel``
   * - setup
     - SS
     - ``core_clk`` outputs
     - 141.9
     - ``scan_out[0]``
   * - setup
     - SS
     - ``hclk`` outputs
     - 1122.0
     - ``ahb_hresp``
   * - hold
     - FF
     - ``core_clk`` inputs
     - 11.8
     - ``lmem_rsp_data[58]``
   * - hold
     - FF
     - ``hclk`` inputs
     - 10.0
     - ``ahb_hwdata[17]``
   * - hold
     - FF
     - ``core_clk`` outputs
     - 42.5
     - ``scan_out[8]``
   * - hold
     - FF
     - ``hclk`` outputs
     - 58.4
     - ``ahb_hrdata[26]``

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* There is no typical corner, and only NLDM models are written.
* There is no power view. The models carry no leakage or internal power.
* The shift mode has no model. Scan shift is timed flat or against
  ``scp_shift.sdc``.
* The LEF pins carry no antenna areas, so the vector core's antenna check
  does not see the gates behind the block's inputs.
* The SPEF holds coupling capacitance, but no crosstalk delay, glitch or
  electromigration analysis was made.
* The kit's SRAM macros have typical timing views only, and the same view is
  read at both corners. Sign-off applies a 10% derate to them, but every
  figure that rests on them is an estimate. This covers the cache hit path,
  the queue read and write paths, the hold at the macro inputs and the
  macros' share of the IR drop. No macro drives a port, so the models' arcs
  at the ports do not pass through a macro.
