Schwerin-SCP plan
=================

Schwerin-SCP is the warp-uniform scalar coprocessor of one vector core. The
die carries 64 vector cores, each with one coprocessor. Bundles of one scalar
and one vector instruction arrive on the west edge. The scalar instruction runs
on an in-order RV32IM pipeline that keeps a register file and a set of loop and
address generators for every warp context, and the vector instruction leaves
on the east edge with up to two 32-bit scalar operands. Scalar loads go through
an 8 KB two-way write-through cache that refills from the core's local SRAM on
the south edge, and scalar stores drain through an eight-entry store buffer. An
ordering unit returns a release token for each vector load once the scalar
stores ahead of it are committed. Configuration, debug and counters sit behind
an AHB-Lite slave on the north edge.

The block is one flat level, ``scp``, in ASAP7 with OpenROAD-flow-scripts. It
runs at 900 MHz on ``core_clk`` and contains ten SRAM macros. It was planned
at about 50,000 cells, and with three warp contexts its first synthesis gave
53,049 (run place-02). The ports, the instruction set, the register map and
the behaviour of each reset are given in the manual *Schwerin-SCP interface*.
This document gives the microarchitecture, the floorplan and the clocking, and
derives the sizes and margins behind them.

Pipeline
--------

The pipeline has six stages. One bundle enters and one vector instruction
leaves every cycle in steady state. When the queues are empty and a credit is
held, a vector instruction leaves five cycles after its bundle's handshake
cycle (IN, DE, EX, MEM, WB, then OUT).

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - held by
   * - IN
     - two-entry skid buffer at the west edge, with ``bundle_ready`` driven from a register
     - ENABLE low, HALT, debug mode, the divider, and any hold of DE
   * - DE
     - decode, read of the bundle's context register file (two ports), hazard and scoreboard check, bypass selects for EX
     - a scoreboard hit
   * - EX
     - bypass, ALU and shifter, branch target, load and store address, valid-bit lookup and address compares for MEM, multiplier stage 1 (Booth partial products and a carry-save tree down to two rows, registered), generator instructions, operand selection
     - a load or multiply result in MEM of the same context, a scoreboard hit, a divide
   * - MEM
     - cache tag and data read, tag compare, way select, word extract, store-buffer forwarding, multiplier stage 2 (one carry-propagate add and the high or low select), assembly of the vector entry
     - memory rules 1 to 5, the store bound, a write to the same macro, a second miss, a store while a displaced store-hit write waits
   * - WB
     - register write, store-count tag, vector entry written to the queues or passed to the output register
     - a full queue, a refill write to the same context, an operand from a missing load
   * - OUT
     - output register at the east edge
     - no credit, or a vector load while the address queue is full

A hold in a stage also holds every stage behind it, so bundles never overtake
one another, in one context or across contexts.

Hazards and bypasses
~~~~~~~~~~~~~~~~~~~~

Full bypassing from EX, MEM and WB removes ALU stalls. Each EX operand is
taken from the operand register loaded in DE, the MEM result or the WB result
by an AND-OR multiplexer with one-hot selects. The selects are made in DE from
rs1, rs2 and the context against the destinations of the bundles that will be
in MEM and WB in the next cycle, and they are registered with the bundle. While
EX is held, they are made again every cycle for the held bundle against the
places its producers will have in the next cycle, and the multiplexer outputs
are loaded back into the operand registers. A result that leaves MEM or WB
during the hold is therefore kept. A refill write is known only in its own
cycle, so it is compared in EX, where it replaces the operand register.

A load or multiply result is ready at the end of MEM. A bundle of the same
context directly behind a load or multiply that reads its destination register
is held one cycle in EX and then takes the value from WB, so a load followed by
a use costs one cycle. The same hold is applied to a bundle that only writes
the load's destination register, because that bundle is already in EX when a
miss of the load is known and would otherwise write its result before the
refill. A load in EX is never selected as the MEM source of the bundle behind
it. If the load faults, it writes nothing and that bundle is not held, so it
must take the older value.

Multiplier and divider
~~~~~~~~~~~~~~~~~~~~~~

The multiplier takes its operands from the bypass and is split across EX and
MEM at the carry-save point. In EX, operand b is recoded as a signed 32-bit
number into 16 radix-4 Booth digits, and each digit selects 0, a, 2a or their
negation from operand a, sign- or zero-extended to 33 bits. One more row adds
a x 2^32 when b is unsigned and bit 31 is set. The sign extensions of the 16
Booth rows and the +1 of each negative row are folded into a constant row, so
18 rows of 64 bits enter a tree of 3:2 compressors, which reduces them to two
rows in six levels. Both rows are registered at the end of EX. In MEM they are
added by one 64-bit carry-propagate adder, and the high or low word is
selected. The product is thus complete at the end of MEM, so a vector operand
taken from it keeps the five-cycle latency and the full rate. An add in WB
would hold such an operand a second cycle in WB.

The divider is iterative. It takes its operands from the bypass in its first
EX cycle and holds the intake for 34 cycles.

Miss scoreboard
~~~~~~~~~~~~~~~

A cache miss does not stop the pipeline. One miss can be outstanding, and its
context and destination register are held in a one-entry scoreboard. The miss
is known late in MEM, after the bundles behind it have passed DE, so the
registered scoreboard is checked in EX as well as in DE. The rules are:

* A bundle that reads or writes the pending register of the pending context is
  held in EX, with the stages behind it, and takes the refilled value through
  the bypass in the cycle in which the refill writes it.
* The WB result of a missing load is never forwarded.
* A second miss is held in MEM, and so holds EX behind it, until the first refill is written.
* A vector operand that selects the result of a missing load holds WB until
  the refill.
* The refill result takes its context's write port for one cycle. WB waits
  that cycle if it writes the same context.

Bundles of other contexts flow on, so more contexts hide more miss latency
without changing the peak rate.

Scalar memory path
------------------

The cache holds 8 KB in 128 sets of two ways with 32-byte lines. Of the 21-bit
byte address, bits 20:12 are the tag, bits 11:5 the set and bits 4:0 the
offset. A line is two 128-bit refill beats. Each way is built from two 256x64
data macros, which hold the low and high 64-bit halves of a beat and are
addressed by set and beat (7 + 1 bits, 256 rows), so four macros give
4 x 256 x 64 bits = 8 KB. The 128x64 tag macro holds the two 9-bit tags of a
set in one row. Valid and LRU bits are flops (256 + 128), so an invalidate
takes one cycle.

A hit reads the tag macro and both ways' data macros in MEM, compares the
tags, selects the way, extracts the word and merges bytes from the store
buffer, all in one cycle. To keep the MEM address flops off the stall and the
load result, the valid bits of the set, the compares with the store-hit rows
and the compare with the refill line are made in EX and registered, once for
the access that enters MEM and once for the access that stays there. Each is
made against the value the compared register takes at the edge, so the result
is exact. The word is extracted from each way and from the store buffer
before the way select. Stores are write-through without write allocation.
A store enters the store buffer in MEM. The data macros have one port and no
write mask, so a store reads its half macro in MEM as a load does, and a store
hit writes the merged 64-bit row in WB. The store buffer sends its oldest entry
on the south port, and a store is committed when its acknowledge returns.
Acknowledges return in request order. ``lmem_rsp`` has no ready, so refill
beats and the tag write take priority over every other macro access.

The following rules keep every valid line equal to local memory with the
buffered stores to it applied:

1. A load takes its bytes from the youngest store-buffer entry that covers
   them all. A load that overlaps an entry only in part waits until that entry
   is acknowledged.
2. A load miss sends its refill request only when no store-buffer entry falls
   in the missing line. The victim way's valid bit is cleared when the request
   is sent, and the tag and valid bit are written after the last beat.
3. A store to the line of a pending refill is held in MEM from the cycle
   after the miss is found, also while the refill request waits for rule 2,
   until the refill has written the line.
4. A write to a data macro (a refill beat or a store-hit row) holds any MEM
   access to that macro for the cycle. A store-hit write that meets a refill
   beat waits in a one-entry write register, which loads and stores in MEM also
   read, and a second such hit holds WB. A load or store to the row that WB is
   writing takes the merged row from WB.
5. FENCE waits until the store buffer is empty. FENCE.I (cache invalidate)
   waits for an outstanding refill, then clears every valid bit.

Rule 2 is also what lets local memory serve reads and writes without ordering
between them, since no refill ever reads a line that has a buffered store.

Ordering unit
~~~~~~~~~~~~~

The ordering unit keeps two 16-bit counts, the stores entered into the store
buffer (E) and the stores committed (C). A vector load is tagged in WB with E
after its own bundle's store, and every entry of the vector queue carries the
tag current at its WB. When a vector load leaves east it is written to the
address queue with its tag, context and address. The tag of the address-queue
head is kept in a register. The release token (``vec_release``) for the head
is raised when C, including the acknowledge registered in this cycle, has
reached the head's tag. Tokens are released in order, at most one a cycle.

A vector load can wait for credits while the scalar side goes on storing, so
the distance between counts is bounded in hardware. A store is held in MEM
while E is 2^14 ahead of the oldest tag still held, which is the address-queue
head, else the output register, else the vector-queue head. The compare is
exact on 16 bits for the following reason. Let T be the tag of the head and
d = C - T the true difference. C never exceeds E, and E - T is at most 2^14
by the bound, so d <= 2^14. T never exceeds E, and E - C is at most 8 (the store
buffer depth), so d >= -8. The modular difference (C - T) mod 2^16, read as a
signed 16-bit number, equals d for every d in -2^15 to 2^15 - 1, so the token
is raised exactly when bit 15 of C - T is clear. Without the bound, 2^15
commits behind a waiting load make d read as negative and the token never
comes. The bound of 2^14 rather than 2^15 leaves room for the cycles between
the registered oldest tag and the store count, and it reduces the hold
condition to bit 14 of E minus the oldest tag.

The ``lmem_ack`` register, the count, the compare and the ``vec_release``
register sit together at the south-east corner.

Protocol decisions
~~~~~~~~~~~~~~~~~~

The Murphi models of the store buffer, the refill and the ordering unit needed
the decisions below where the rules above leave a choice. Both models pass with
them, and they are part of this specification. The reasons and the
counterexamples behind M5 and M6 are given in *Store-ordering protocol
models*, section Decisions.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - id
     - decision
   * - M1
     - A store to a missing line waits from the cycle in which the miss is found in MEM, not from the cycle in which the refill request is sent.
   * - M2
     - A load whose bytes all lie in one store-buffer entry takes them from the youngest such entry (rule 1) also when its line is not cached, and sends no refill.
   * - M3
     - A new miss is taken only when the refill is idle (last beat written). A load that misses earlier stays in MEM, holds EX and repeats its tag and data read once the refill is finished.
   * - M4
     - The missing load's register is written in the cycle of the beat that carries its word. The scoreboard clears in that cycle, and a bundle held in EX takes the value through the bypass in the same cycle.
   * - M5
     - A bundle in EX that reads or writes the destination of a load in MEM of the same context is held for one cycle, which extends the load-use hold to overwrites.
   * - M6
     - A refill request also waits while a store to the victim's set is in MEM with its row, in WB with a row write, or in the write register.
   * - M7
     - The write register drains in the first cycle without a refill beat, ahead of a WB store-hit write. A WB write that meets a beat or the draining write register is loaded into the write register, which can load in the cycle in which it drains. If it is full and cannot drain, WB stalls.
   * - M8
     - An access held in MEM keeps its row and takes the WB and write-register bypass in every cycle it waits. An access that waits for a refill (a second miss, a store to the refilling line) drops its row and reads again once the refill is finished. Any load or store held in MEM during a refill, for whatever reason, repeats its tag and data reads after the refill's tag write before it advances, so a hit on the victim from before the refill is never used.
   * - M9
     - The tag and valid bit are written at the edge of the last beat, and that edge holds every MEM access. The refill writes back the tag row read by the missing load with the victim's tag replaced, because the tag macro has no write mask.
   * - M10
     - Store data is taken through the EX bypass, and the load-use hold applies to it.
   * - M11
     - Every vector-queue entry carries the entered store count, not only vector loads, and the store bound compares with the oldest entry held (address-queue head, else output register, else vector-queue head).
   * - M12
     - A tag is reached when (C - T) mod 2^16 is below 2^15. The compare is exact while E - T stays at most 2^14 and the store buffer holds fewer than 2^14 stores.
   * - M13
     - The order between a refill request and a store-buffer request on the local-memory port is free, and so is the choice of victim way. A hit therefore updates the LRU bit of its set one cycle after it leaves MEM.

Vector output
-------------

The vector instruction is passed east unchanged. Operand selection is made in
EX from the bundle's own scalar instruction and the generators, so each
context's register file needs exactly two read ports. An all-zero vector
instruction is a no-op and is not queued.

.. list-table::
   :header-rows: 1

   * - queue
     - macros
     - entry
     - written
     - read
   * - vector instruction queue
     - 2 x 64x64, side by side
     - instruction (64 bits), control word: context (2), PC (30), store-count tag (16), vector-load flag (1)
     - WB
     - output stage
   * - operand queue
     - 1 x 64x64
     - operands A and B (2 x 32 bits)
     - WB
     - output stage
   * - address queue
     - 2 x 64x64, by depth (128 entries)
     - vector loads awaiting release: tag (16), context (2), address (21)
     - output stage
     - ordering unit

The vector instruction and operand queues are one 64-entry FIFO in lockstep
with a prefetched head. WB passes an entry straight to the output register
when the queues are empty and a credit is held, which gives the five-cycle
latency. A full queue holds WB. A full address queue holds vector loads at the
output stage. ``CREDIT_INIT`` is the number of instruction slots of the vector
engine. The credit count is a signed 9-bit value that a core reset sets to
``CREDIT_INIT`` (8). It falls by one for each instruction sent and rises by one
for each credit returned on ``vec_credit``, and a write of ``CREDIT_INIT``
moves it by the change of the register, so credits in flight stay counted. The
output stage sends while the count is above 0. A credit returned in a cycle and
a write's change of that cycle count in that cycle's send decision, so the
credit is used from the next cycle on.

Contexts, register files and generators
---------------------------------------

``NUM_CONTEXTS`` is 3 or 4. The bundle's 2-bit context field names at most
four contexts, and five or six would need a changed bundle format agreed with
the vector core. The value was set at the first synthesis from the cell count,
to come nearest 50,000 cells. Four contexts gave 60,991 cells (run place-01)
and three gave 53,049 (run place-02), so the block is built with three. A
bundle that names context 3 is dropped and goes to the block fault record.
The sizes below are derived at four contexts, as planned, and the figures for
three follow each of them.

Each context has a register file of 31 x 32-bit registers in flops (``x0``
reads 0) with two read ports and one write port, two loop generators and four
address generators. Registers and generators are clock-gated registers, so
writes need no feedback multiplexers. Every clock gate is enabled while its
domain is in reset, and the shared write data is forced to 0, so the register
files and generators reset without a reset gate on each flop.

The state named in this plan gives the following flop counts:

.. list-table::
   :header-rows: 1

   * - state
     - flops per context
     - flops at four contexts
     - flops at three contexts
   * - register file (31 x 32)
     - 992
     - 3,968
     - 2,976
   * - address generators, 4 x (base, stride, outer stride, current of 21 bits, link of 1)
     - 340
     - 1,360
     - 1,020
   * - loop generators, 2 x (index and bound of 16 bits)
     - 64
     - 256
     - 192
   * - fault record (valid, cause, PC)
     - 35
     - 140
     - 105
   * - cache valid and LRU bits
     -
     - 384
     - 384
   * - store buffer, 8 x (address 19, data 32, strobes 4)
     -
     - 440
     - 440
   * - counters, 8 x 48, and their 16-bit high copies
     -
     - 512
     - 512
   * - skid buffer, 2 x 128
     -
     - 256
     - 256
   * - store counts and head tag, credit count, ``CREDIT_INIT``, block fault record
     -
     - 102
     - 102
   * - total of the above
     - 1,431
     - 7,418
     - 5,987

Pipeline registers, the multiplier, the divider, the queue heads, the output
register and the AHB crossing come on top. As scan flops (SDFHx1, 1.35 x
0.27 um) the listed flops alone take about 2,700 um2, which is over 40% of
the first estimate of 6,500 um2 of cells. The estimate is therefore likely to
be exceeded, and the outline follows the synthesized area. At three contexts
the listed flops take about 2,180 um2. The first synthesis gave 9,629 flops and
7,785 um2 of cells at four contexts (place-01), and 8,266 flops at three
(place-02).

Each read port selects one of 31 x ``NUM_CONTEXTS`` registers, or zero, on 32
bits. That is 123 two-input multiplexer equivalents a bit at four contexts,
3,936 a port and 7,872 for both ports. The depth is five levels for the 32:1
selection within a context and two for the context select, seven in all at
three or four contexts. Each register-number bit at the first level steers
16 x 32 multiplexers in every context (2,048 at four contexts), so the select
lines need buffer trees of their own. The flops and multiplexers together are
about 12,000 cells of the 16,000 planned for the register files. At three
contexts a bit takes 92 multiplexer equivalents, a port 2,944 and both ports
5,888, at the same depth, and a first-level select bit steers 1,536
multiplexers.

.. list-table::
   :header-rows: 1

   * - unit
     - planned, four contexts
     - place-01, four contexts
     - place-02, three contexts
   * - register files and read multiplexers
     - 16,000
     - 17,736
     - 13,302
   * - loop and address generators
     - 5,000
     - 6,015
     - 5,159
   * - intake, decode, bypass, ALU, shifter
     - 5,000
     - 12,006
     - 10,507
   * - multiplier and divider
     - 6,000
     - 8,821
     - 8,821
   * - cache control, store buffer, local-memory interface
     - 5,000
     - 9,045
     - 9,330
   * - queues, output stage, ordering unit
     - 4,000
     - 3,194
     - 3,194
   * - AHB slave, crossing, registers, counters
     - 4,000
     - 5,447
     - 5,458
   * - total of the units
     - 45,000
     - 62,264
     - 55,771
   * - cells at the first synthesis (flat)
     -
     - 60,991
     - 53,049
   * - ``NUM_CONTEXTS`` chosen
     -
     -
     - 3, the count nearest 50,000

The measured units are the hierarchical counts of runs place-01 and place-02.
They map each module on its own and therefore total more cells than the flat
synthesis. The register files are the ``g_context`` instances, the generators
the ``g_generators`` instances and the shared ``u_generator_update``, and the
intake row takes ``u_intake``, ``u_decode``, ``u_alu`` and the logic of
``u_core`` outside its submodules. The AHB row includes the reset
synchronizers. The rows furthest above the plan are the intake row, the
multiplier and divider, and the load/store unit.

Each context adds about 5,000 cells (4,000 in the register file and its share
of the multiplexers, 1,250 in the generators). At the first synthesis a
context cost 7,942 cells, the difference of the two flat counts. In the
hierarchical count its register file and read multiplexers take 4,434 cells,
its generators 856, and the logic of ``u_core`` outside its submodules grows by
1,499.

Configuration and debug
-----------------------

The AHB-Lite slave runs on ``hclk``. Every register lives on ``core_clk`` and
is reached through one four-phase request and acknowledge crossing that holds
address and data stable, with wait states on ``ahb_hreadyout``. After an
``hclk`` reset the slave raises a new request only once it has seen the
synchronized acknowledge low. The address, data and direction holding
registers have no reset. A short ``hresetn`` pulse can therefore neither
complete a transfer with a stale acknowledge nor hand the core a half-reset
address. After a core reset the core side takes no request until it has seen
the request low, so a request raised before the reset is never performed after
it, and a transfer answered with ERROR has no effect.

Faults are imprecise outside debug mode. In debug mode the intake takes one
bundle at a time and halts on a fault, so the fault is precise.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty, hold and setup
     - domain
   * - ``core_clk``
     - 1111 ps (900 MHz)
     - 5 ps (10 ps for B0), 33 ps
     - everything but the AHB slave
   * - ``hclk``
     - 2500 ps (400 MHz), asynchronous to ``core_clk``
     - 5 ps (10 ps for B0), 33 ps
     - AHB slave and its side of the crossing
   * - both, in shift
     - 10 ns (100 MHz)
     - 5 ps (10 ps for B0), 33 ps
     - scan shift and capture

Timing is signed off at SS (0.63 V, 100 C) and FF, with derates of 5% early
and late on cells and nets and 10% on the SRAM macros, whose views are typical
only. The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is held
at 0. In ``shift``, ``scan_en`` is free and both clocks run at 10 ns, so shift
and capture paths are both timed.

Every register has a synchronous reset or none, because ASAP7's scan flops
have no asynchronous reset. The exception is the AHB reset synchronizer, whose
two flops ``hresetn`` clears at once, so that the slave takes nothing from a
bus whose master is in reset. It releases the slave's reset at the second
``hclk`` edge after ``hresetn`` rises. ``core_rst_n`` passes a two-stage
synchronizer. The path from each reset pin to its synchronizer is bounded by
one ``core_clk`` period (1.111 ns).

The reset window follows from the synchronizer. When ``core_rst_n`` falls, the
first stage takes the low level at the next rising edge, the second stage at
the edge after, and the registers take their reset values at the third. The
core domain is therefore in reset within three ``core_clk`` periods of the
fall. A fall inside the first stage's setup window can be taken one edge
later, which is still about three periods after the fall but is the fourth
edge, so a testbench drives ``core_rst_n`` away from the clock edge when it
counts edges. When ``core_rst_n`` rises, the second stage releases the
synchronized reset at the second edge, and the domain runs from the cycle
after it. ``core_clk`` must run for at least three cycles while
``core_rst_n`` is low so that the reset reaches every register. While the
core domain is in reset, ``bundle_ready``, ``vec_valid``, ``vec_release`` and
``lmem_req_valid`` are low, local-memory responses and credits are ignored,
and AHB transfers to core registers complete with ERROR. An ``hclk`` reset
leaves the core running.

Scan
----

Every flop except the two of the AHB reset synchronizer is a scan flop (SDFH).
The scan flops form 16 chains, chains 0 to 14
balanced to one flop across the ``core_clk`` flops and chain 15 holding the
``hclk`` flops, so no chain crosses a clock domain and none needs a lockup
latch. The first stage of a synchronizer never ends a chain. The SDFH cells
have only a QN output, so every stage inverts, and a bit leaves a chain
inverted when the chain length is odd. Clock gates are ICGx1 cells with their
test enable on ``scan_en``, so gated registers shift.

The chains are stitched in placement order at global placement and ordered
again by clock leaf once the clock tree is built, because a link between
flops on different leaf buffers sees their skew and needs hold buffers. The
leaves are dealt by centroid into one vertical strip a chain, and a leaf that
straddles a strip boundary is split there. Each chain runs down the east half
of its strip and up the west half, so both of its ends lie at the north edge
next to the scan ports, with ``scan_in`` east of ``scan_out``. Within a half,
the leaves behind one clock gate are kept together and visited nearest
first, and the flops of a leaf are ordered nearest first and then untangled
by 2-opt. Every ``scan_in`` and ``scan_out`` port has a BUFx2 of its own
placed next to it.

The leaf order makes the shift wiring longer than the placement order (about
31 mm against 19 mm), and a long link fails the transition limit at its scan
input. A link longer than 17 um is therefore cut by BUFx2 repeaters into
pieces of at most 17 um, and a shift net still estimated over 120 ps at the
slow corner gets one more repeater at its middle. The bound follows from the
SDFHx1 output at the slow corner, which is about 48 ps on a short net and
rises by about 2 ps per um of link in the placement estimate. After routing
the steepest rise seen was 5.8 ps per um (route-06, a 23.6 um link estimated
at 86 ps and extracted at 185 ps), and at that rate a link reaches the 150 ps
limit at (150 - 48) / 5.8 = 17.6 um.

With the 7,418 listed ``core_clk`` flops alone, each of the 15 core chains
holds at least 495 flops, and one load takes at least 4.95 us at 100 MHz. At
three contexts the 5,987 listed flops give at least 400 a chain. The chain
lengths are fixed by the scan run and recorded in runs/. The stitching of
place-02 made 16 chains of 107 to 544 flops, so one load takes 5.44 us.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - kit macro
     - count
     - size (um)
     - area (um2)
     - wrapper
   * - cache data, ways 0 and 1, low and high halves
     - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - 2,809
     - ``scp_sram_data``
   * - cache tags
     - fakeram7_128x64
     - 1
     - 16.72 x 21.6
     - 361
     - ``scp_sram_tag``
   * - vector instruction, operand and address queues
     - fakeregfile_64x64
     - 5
     - 8.36 x 28.0
     - 1,170
     - ``scp_sram_queue``
   * - total
     -
     - 10
     -
     - 4,341
     -

The kit ships only a stub for fakeram7_128x64 and a model with the wrong ports
for fakeregfile_64x64, so the simulation models of both are written from their
Liberty pins. The macros' Liberty is typical only, so every figure that rests
on it is an estimate. Each macro input needs about 50 ps of hold at every
corner. All macro pins lie on one edge, on M4.

Floorplan
---------

The outline is a rectangle 1.6 times as wide (west to east) as it is tall,
sized at RTL freeze for 54% utilization, counted as standard cells and macros
over the core. At the first estimate of 6,500 um2 of cells and 4,341 um2 of
macros, the core is 10,841 / 0.54 = 20,075 um2, so its height is
sqrt(20,075 / 1.6) = 112.0 um and its width 179.2 um. The core is therefore
179 x 112 um (20,048 um2, 54.1%). The outline used before the design review
was 115 um tall (184 x 115 um, 21,160 um2), which gives 51.2% for the same
area. Macros take 21.7% of the 179 x 112 um core, so the rows see a cell
density of 6,500 / 15,707 = 41.4%.

The outline is fixed at RTL freeze from the synthesized cell area by the same
arithmetic, and it joins the locked limits then. Scan replacement, the clock
tree and repair add area after synthesis, so the placed utilization ends above
54%. Until then every flow run sizes the core from its own synthesis in this
way. Run place-01 gave 189.54 x 118.26 um at four contexts, and place-02
181.87 x 113.40 um at three, with 60.3% placed utilization.

The floorplan follows the data flow from west to east, with the cache on the
south edge. The coordinates below are for the 179 x 112 um core, with the
origin at its south-west corner, and they scale with it.

.. list-table::
   :header-rows: 1

   * - region
     - place
   * - cache data and tag macros
     - a row flush with the south edge from x = 2 to about 115, mirrored in pairs so that their pin edges face shared channels of about 10 um, with cache control and the store buffer above them
   * - local-memory ports
     - south edge from x = 118 to the corner, refill data nearest the cache and ``lmem_ack`` at the corner
   * - address-queue macros and ordering unit
     - the pair side by side at x = 128 to 151 and y = 8 to 36, leaving a corridor for the local-memory pins below, and the ordering unit with the ``lmem_ack`` and ``vec_release`` registers between them and the south-east corner
   * - vector instruction and operand queues
     - a column of three at x = 160 to 168, from the north edge down to y = 21, pins facing west to the WB stage
   * - output stage and east ports
     - the 10 um strip between that column and the east edge, with ``vec_release`` at the south end
   * - register files
     - the centre, the three register files around the decode, bypass and context-select logic, which is the main congestion risk
   * - intake and decode
     - west of the register files, at the bundle ports
   * - execute units and WB
     - east of the register files, west of the queue column
   * - AHB slave, crossing, registers, counters, scan ports, clock and reset pins
     - along the north edge, west of the queue column

The south row checks as follows. Two mirrored pairs of data macros with a
10 um channel each take 2 x (2 x 16.72 + 10) = 86.9 um, and the tag macro with
its own channel takes 26.7 um, which ends the row near x = 115. The data
macros reach y = 42. The queue column is 3 x 28 = 84 um of macros in the 91 um
from y = 21 to the north edge, and 8.36 um wide, which leaves 10.6 um to the
east edge at x = 179.

The block has 334 input and 240 output pins. The west edge carries 130 of
them, the east edge 133, the north edge 123 and the south edge 188, which
gives the south pins a 61 um span and a pitch of about 0.32 um.

Rows beside macros keep every cell within 30 um of a tap. Channels between
macros carry soft blockages where they are narrow.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 straps,
and M8 straps that are the block's supply pins. Macro grids reach the macros'
M4 pins from M5. Signals route on M2 to M7, and over the macros on M5 to M7.
In the IR analysis the grid is fed at the points where the vector core's M9
straps would cross the M8 straps. The macros are taken at 1.4 mW for each
256x64 macro and 0.7 mW for each other macro, 9.8 mW in all. The drop is
taken at the typical corner, as sign-off takes it, so the limit of 3% per rail
is 21 mV of 0.7 V. It is the block's own share, from its M8 pins down.
Before routing, scripts/ir_placed.sh estimates it on a placed database from
the workload's register activity.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the north edge above the centre. The tree uses M5 and
M6 wires with large buffers. Its targets are an insertion delay under 300 ps
and a skew under 30 ps. Macro clock pins are hung on the register tree at taps
that clock them 40 to 60 ps early. This lends hold at the macro inputs and
setup to the cache hit path. With 50 ps of macro hold and 10 ps of hold
uncertainty, the early clock leaves 0 to 20 ps of hold to be met at a macro
input, measured from the launching flop's clock. Registers on port paths stay
within 30 ps of the mean arrival. Every input is registered in flops before it
reaches a macro pin, and no macro output drives a port, so the early macro
clocks never sit on a port path. ``hclk`` has a small tree of its own along
the north edge.

The tree builder places a branch buffer by the branch's area, not by where its
sinks lie, and can leave one far from the leaf buffers that it drives. Their
input capacitance at the end of a long M5 wire then gives a slow edge that
its own repair does not see: in signoff-05 one branch buffer of the clock-gate
tree drove 16 leaf buffers some 55 um away, which read up to 283.9 ps
extracted, against the 150 ps transition limit, and 156 ps on the placement
estimate of the same tree in signoff-06.
After the tree is built, and again on the global route before the other
clock edits, every net of the tree whose sinks are all buffers, inverters or
clock gates, and whose slowest sink is over 80 ps on the estimate, gets a
relay buffer of its driver's cell at the centre of its far sinks, which then
hang on the relay (procedure ``clock_eco_relay`` in flow/clock_eco.tcl). The
slowest other tree net read 62 ps at placement. A relay adds a stage on that
branch only; register leaf nets keep their stage count (below). The global
router can route a clock net on a long detour around a congested tile: in
signoff-06 macro_clkfeed_net_1, whose sinks lie within 61 x 23 um, took
219 um of wire by way of the north edge, and read 229.4 ps on the global
route's estimate and 196.3 ps extracted. The relays on the global route
take such nets, which are routed again; the setup and hold repairs of the
route-prep stage follow them.

Spare cells
-----------

The base layers carry spare cells, so that a later functional change or a
timing fix can be made in metal alone. They are grouped in islands of 34
cells, all in the LVT flavor of the flops and the clock buffers, since a
metal-only change cannot swap a cell's Vt afterwards.

.. list-table::
   :header-rows: 1

   * - master
     - per island
     - use
   * - NAND2x1, NOR2x1
     - 4 each
     - two-input logic, and any function in two levels
   * - INVx2
     - 4
     - polarity, and the select of a mux
   * - AOI21x1, OAI21x1
     - 2 each
     - an and-or or or-and term in one stage
   * - AOI22x1
     - 2
     - two product terms in one stage
   * - AO22x1
     - 2
     - a 2:1 mux with an inverter on its select, since the kit holds no mux cell
   * - BUFx2, BUFx4f
     - 2 each
     - a repeater or a split load, at two strengths
   * - HB2xp67, HB4xp67
     - 2 each
     - hold delay, the cells that the hold repair uses
   * - SDFHx1
     - 2
     - a state bit, of the master of every other flop
   * - TIELOx1
     - 3
     - the tie of every spare input, some 20 inputs each
   * - TIEHIx1
     - 1
     - a constant one for a change

An island is three rows tall and 5.1 um wide (3.59 um2), with one site
between cells for pin access. Its cells are fixed, their inputs tied low,
clocks and scan pins of the flops included, and their outputs open. The
spare flops are on no clock tree and in no scan chain, and they are not
don't-touch, because a don't-touch flop stops the tree builder (ODB-0370).
Every spare's name starts with ``spare_``, and every script that counts
flops or cells counts the spares apart.

The islands stand on a grid of 20 um pitch, offset 10 um from the core's
south-west corner, so that a point of the standard-cell area is at most
14 um from a grid point. A grid point inside a macro with its 2 um halo,
inside a channel's blockage or in the east strip of the output stage takes
no island. Each island is placed, fixed, at the free place nearest its point,
among the taps and macros, before the placed cells are legalized around it.
A column of islands follows the west side of the east strip, at the grid's
heights, since the strip itself holds none, and one island stands beside the
AHB slave's state register, where the slave decodes a transfer's address
phase. Where a point of the standard-cell area, channels aside, still lies
over 20 um from an island's centre, an island is added at the free place
nearest it. The step is flow/spares.tcl, run after the placement checks in
the placement stage, and it stops unless the spares take 1.5 to 3% of the
standard-cell area. It writes each spare's master and place to
reports/spares.tsv, against which scripts/spare_check.py holds every later
database.

Timing budgets
--------------

At SS the ``core_clk`` period leaves 1111 - 33 = 1078 ps after the setup
uncertainty. The budgets below are shares of that cycle for the paths that
the design puts at risk. The margin is what remains for clock-to-output and
setup of the flops and for wire growth after placement.

.. list-table::
   :header-rows: 1

   * - path
     - contents
     - budget
     - margin
   * - cache hit
     - data macro clock to output (240 ps with the derate), tag compare, way select, extract, store-buffer forwarding
     - 700 ps
     - 378 ps, plus 40 to 60 ps from the early macro clock
   * - load address
     - bypass, 32-bit add, wire to the macros, 50 ps macro setup
     - 600 ps
     - 418 to 438 ps, after 40 to 60 ps lost to the early macro clock
   * - register read
     - 32:1 selection and context select, seven levels, with select buffering
     - 500 ps
     - 578 ps
   * - WB to the output register
     - queue bypass across the die to the east strip
     - 600 ps
     - 478 ps
   * - ``lmem_ack`` register to ``vec_release`` register
     - 16-bit count, 16-bit subtract, sign
     - 400 ps
     - 678 ps
   * - ``vec_credit`` to the credit register
     - input buffer, wire, send decision and count update after 500 ps outside
     - 450 ps
     - 128 ps

The cache hit leaves 700 - 240 = 460 ps for the logic after the macro. The
``vec_credit`` line is the tightest. Of the 1078 ps, 500 ps are spent outside
the block, which leaves 578 ps inside, and 450 ps of that are budgeted, so
128 ps cover the credit register's setup and its offset from the mean clock
arrival.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The time
inside the block is the period less the setup uncertainty and the delay
outside. Every minimum delay is 0 ps. Every port is driven or loaded as one
BUFx4_ASAP7_75t_R and 4 fF.

.. list-table::
   :header-rows: 1

   * - edge, interface
     - clock
     - outside, in
     - inside, in
     - outside, out
     - inside, out
   * - west, bundle intake
     - ``core_clk``
     - 500 ps
     - 578 ps
     - 500 ps
     - 578 ps
   * - east, vector output
     - ``core_clk``
     - 500 ps
     - 578 ps
     - 450 ps
     - 628 ps
   * - south, local memory
     - ``core_clk``
     - 560 ps
     - 518 ps
     - 560 ps
     - 518 ps
   * - north, AHB-Lite
     - ``hclk``
     - 1100 ps
     - 1367 ps
     - 1100 ps
     - 1367 ps
   * - north, scan ports in ``func``
     - ``core_clk``
     - 500 ps
     - 578 ps
     - 500 ps
     - 578 ps
   * - every port in ``shift``
     - 10 ns
     - 2000 ps
     - 7967 ps
     - 2000 ps
     - 7967 ps

The resets are asynchronous and carry no port budget. Their path to the
synchronizer is bounded at 1.111 ns.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - A0
     - B0
   * - setup at SS with OCV
     - WNS of 0 or better, 33 ps uncertainty
     - WNS of 0 or better and no negative slack at 900 MHz, 33 ps uncertainty
   * - hold at SS and FF
     - met with 5 ps uncertainty
     - met with 10 ps uncertainty
   * - data-net max transition
     - 150 ps
     - 110 ps
   * - hold buffers
     - recorded
     - under 8% of cell area
   * - SLVT cells
     - at most 28% of cells, LVT unrestricted
     - at most 28% of cells, LVT unrestricted
   * - static IR drop
     - at most 3% per rail
     - at most 3% per rail
   * - sustained rate
     - one bundle in and one vector instruction out per cycle
     - unchanged
   * - change from A0
     -
     - at most 3% of cells added and 2% moved, equivalent to the unchanged RTL

LVT gives the flops and clock buffers. The measured figures are kept in runs/
and in the README, each with the run that made it.

Revisions
---------

Two revisions are delivered. A0 is built from the RTL and signed off at the
base figures. B0 raises the hold uncertainty to 10 ps and tightens the
data-net transition limit to 110 ps. It is an ECO on A0's routed database, in
which the floorplan, macros, pins, clock tree and flops stay frozen. The ECO
may add at most 3% of cells and move at most 2%, which is about 1,600 added
and 1,060 moved cells at the 53,049 cells of the first synthesis. Setup stays at 900 MHz with WNS of 0 or
better, and the B0 netlist is proved equivalent to the unchanged RTL. The A0
RTL and scripts stay as they are, so the Makefile rebuilds A0's database and
the ECO runs as a script on it.

The limits are split so that B0 can tighten them. signoff/scp.limits.toml
holds what both revisions share, and signoff/scp_a0.limits.toml holds A0's
clock uncertainties and transition limit. signoff/scp.toml signs off A0 and
includes both. B0 has its own configuration, signoff/scp_b0.toml, which
includes scp.limits.toml and a locked scp_b0.limits.toml (10 ps hold
uncertainty, 110 ps transition), a [frozen] table and the B0 targets.

Raising the hold uncertainty by 5 ps turns every A0 endpoint with under 5 ps
of hold slack into a violation, and each needs a delay cell unless resizing
covers it. A0's hold repair therefore keeps a flow margin over the SDC's
uncertainty, and A0's run record counts the endpoints under 5 ps of hold
slack and the data nets over 110 ps, which size the ECO against its allowance
of about 1,600 cells. Most transitions are fixed by resizing, which adds no
cells. A0 also leaves whitespace for the added cells.

The flow's hold margin (``HOLD_SLACK_MARGIN``) is 10 ps on top of the SDC's
5 ps. It is the 5 ps that B0 adds, plus the difference between the flow's
estimate and the extracted slack at the fast corner. On route-06, of the
8,109 endpoints with under 30 ps of estimated hold slack, the extracted slack
was lower by 3.9 ps at the 1st percentile and 1.4 ps at the 5th (median 0.1
ps, worst 18.4 ps). 5 ps plus about 4 ps gives 10 ps, so an A0 endpoint
repaired to its target keeps about 5 ps at sign-off, and the rare endpoints
that lose more are left to B0's repair. The old margin of 15 ps made nearly
every scan link a repair target.

The one hold miss of route-06 (-5.1 ps at the fast corner, a scan link
between two gated branches) was not such a gap. The flow's own estimate read
-9.1 ps on that link at the end of global routing, because the incremental
route after the hold repair moved the capture branch's balance buffer 19 ps
later. The allowance above therefore stands, the global-route step repairs
hold once more after its last incremental route, and the edits before the
detailed route (below) repair it again after the clock-tree edits, with the
post-route round left for what the extracted parasitics still show.

Routing and closure
~~~~~~~~~~~~~~~~~~~

A0 makes its closing edits before the detailed route, on the global route
(stage ``route-prep``), and the stock detailed router then runs to its end
(stage ``route``), so that every net is routed once with every other wire a
regular wire. A reroute of the nets in violations with every other wire held
as a special wire does not see some rules against the held wires: on route-09
895 of the 925 violations that sign-off counted lay on the 1,259 nets so
rerouted, and the router's checker found 1,703 markers where the router had
counted 18 (route-10).

The stage ``route-prep`` runs two sessions on the global route as the flow's
own repair left it (5_1_grt_base.odb):

* flow/route_prep_clock.tcl edits the clock tree on the global router's
  estimate (procedures in flow/clock_eco.tcl). A net of the tree with a
  sink over 80 ps gets a relay buffer (section Clock tree). A register clock pin over
  62 ps of slew at the slow corner gets a second leaf buffer of the same cell
  on the same input net, placed among the far sinks, because the typical
  corner, where the 60 ps limit applies, runs at about 0.92 of the slow one.
  A clock-gate subtree whose mean register arrival is more than 20 ps after
  the mean of all registers loses its balance buffers, or else its gate
  moves to an earlier tap of the gate tree within 25 um. A tap whose gates
  all lead subtrees more than 12 ps early gets one more buffer ahead of it.
* flow/route_prep.tcl then repairs transition with the resizer's
  ``repair_design`` at a slew margin of 20%, setup with a margin of 5 ps
  (sizing, Vt swap and buffering), and hold with the hold cells to a margin
  of 12 ps over the SDC, in that order, so that setup sees the transition
  buffers and hold comes after the repairs that speed paths up. Route-09's
  second round lost 34 ps on scan-enable paths behind a transition buffer
  that setup repair had never seen. Cells that no repair changed are locked
  while the legalizer runs. The repairs time the nets of new buffers on a
  placement estimate until the incremental route routes them, so where
  setup fails on those routes a second round repairs setup and hold again
  and routes once more: in signoff-06 transition buffers on a 140 um net
  came out on detours, setup fell from +2.6 ps at the end of the setup
  repair to -47.5 ps once they were routed, and the second round left
  +5.2 ps (hold +12.0 ps at the fast corner).

The hand edits of the clock tree leave the parasitic estimator in a state
that stops the resizer's next repair with EST-0104, so the two run in
sessions of their own.

The margins come from the global router's estimate and the extracted
parasitics of one and the same netlist: signoff-01's global route
(5_1_grt.odb) against the extraction of its detailed route before any
closing edit, both at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - extracted
     - margin taken
   * - transition, ratio extracted / estimate over the 2,455 pins above 100 ps extracted
     - 1
     - 1.01 median, 1.17 at the 90th percentile, 1.31 at the 99th, 1.48 at most
     - repair to 120 ps (20% under 150 ps)
   * - transition, worst extracted pin among the pins estimated at or under 120 ps
     - 117.3 ps
     - 148.4 ps
     - every pin at or under 120 ps estimated was under 150 ps extracted
   * - transition, pins over 150 ps extracted
     - all 69 were over 120 ps estimated
     - 69
     -
   * - setup WNS, slow corner
     - -1.07 ps
     - +2.1 ps
     - 5 ps (extraction came out 3 ps better)
   * - hold WNS over both corners
     - +10.03 ps
     - +5.98 ps (fast)
     - 12 ps (extraction came out 4 ps worse)
   * - register clock-pin slew
     -
     - 12.5 ps under to 2.3 ps over the estimate (median 1.5 ps under)
     - split at 62 ps on the estimate

Route-08 and route-09 ran the same global route and closing edits after
their detailed route, and their first closing rounds read a setup WNS of
+2.1 ps and 70 pins over 150 ps (worst 215.9 ps) on the extracted
parasitics, as signoff-01's did.

The stock router runs at a thread count of its own (``route_threads``, 14),
since its result depends on the thread count and its memory grows with it:
the stubborn-tile passes of a reroute around held wires took 42 to 45 GB at
10 to 14 threads, while the stock router's own passes, its stubborn-tile
pass included, peaked at 25.5 GB at 12 threads (route-11) and 25.0 GB at
14 threads (signoff-02, at a placement density of 0.56). scripts/router_passes.py writes each pass's violations by
rule and layer, time and memory to reports/router_passes.txt.

After the router, the stage ``route-eco`` (flow/route_eco.tcl) reads the
parasitics extracted in a session of their own and edits only where
sign-off's limits are still missed: a pin over the transition limit (repaired
to 85% of it), a failing setup endpoint (sizing and Vt swap, margin 3 ps) or
a failing hold endpoint (hold cells, margin 2 ps). It works in the
incremental flow: ``global_route -start_incremental``, the edits, the wires
of the changed nets destroyed, ``global_route -end_incremental`` and the
stock ``detailed_route``, with every other wire a regular wire. A round
whose figures are met writes its input unchanged; a second round runs only
where the first left a miss.

B0 is built by eco/b0.tcl (target ``b0`` in flow/eco.mk) on A0's final
database, in the same incremental flow: no wire is held as a special wire.
Its first round moves each output-port buffer that lies more than 10 um from
its pin beside the pin where the port's transition is over 85% of the limit:
the far end of a long wire from a buffer to its pin is slow whatever the
buffer's size (ahb_hrdata[10] at 116.4 ps in run signoff-01, its BUFx2 48 um
from the pin), and with the buffer at the pin the wire lies ahead of it,
where the transition repair buffers it. The round then repairs transition to
85% of the 110 ps limit, hold to 2 ps over the 10 ps uncertainty, and setup
with a margin of 5 ps by sizing and Vt swap. The flops keep their masters in
setup repair, and so do the drivers of the nets within 20% of the
transition limit: a resized driver's net is routed again and can come out
longer (in signoff-01's B0 a third round's setup repair took an SRAM data
input from 110.2 to 133.1 ps that way). A second round runs on the first
round's extracted parasitics only where a figure is missed, and
eco/b0_vt.tcl then swaps the driver of any data net still over the limit to
a faster Vt on the database itself, which keeps every wire. The own check
scripts/slew_check.tcl lists every data pin and output port over the limit at
each corner after B0's last step, and fails on any.

OpenROAD's extract_parasitics re-encodes every wire of the database in the
session and drops the patch rectangles that the detailed router adds for
minimum area (on route-08's routed database 116,023 of them fell to 584,
runs/extract-patches-01.rst). Parasitics are therefore extracted in a session
of their own before the post-route round, and every ECO script writes its
database before it extracts again.

B0's first run (b0-01) repaired setup first and missed it by 42.1 ps after
routing, because the transition and hold buffers came after it and the new
nets had no parasitics, hence the order above. A net that no driver size
brings under the limit is buffered by the resizer's repair of that one net,
or else split among buffers. For B0 the clock nets and every cell that drives one are set
don't-touch for the whole ECO, and the flops for setup repair. The flops are
free for the other repairs, because the resizer puts no buffer on a pin of a
don't-touch cell, and those repairs only add buffers at their pins. Its
constraints are each mode's own file
followed by constraints/b0.sdc, which raises the hold uncertainty to 10 ps and
sets the 110 ps transition limit. scripts/eco_count.py counts the cells added,
removed, resized and moved against A0 and the hold buffers, and fails above
3% added or 2% moved, or at 8% of cell area in hold buffers.

Metal-only change, B1
~~~~~~~~~~~~~~~~~~~~~

B1 changes the function in metal alone, on B0's final database: a write to a
read-only register is answered with ERROR and has no effect (interface
manual, section Configuration registers). No cell is added, moved, resized
or removed, fill included. The change is joined at the AHB slave's address
phase, where the slave already refuses another size or an unaligned address
with the two-cycle ERROR response, on ``hclk`` paths with 2.5 ns. The
read-only decode needs only the address and the direction. It is not joined
at the core side's access decode, because the access address bits there
also drive the register files' read index into EX, a full-cycle path in the
congested centre with +3.8 ps in B0, which a metal-only change could not win
back.

The RTL, model and test changes are one patch, eco/b1.patch, which make
applies to a copy under build/b1/, so that A0 and B0 are still built from
the released files. B1's equivalence check compares its final netlist with
the copy's synthesis. The stage ``make b1`` maps the decode onto spare cells
beside the slave and rewires them in the incremental flow of B0's rounds.
The reroute can move wires of nets that the change does not touch, and B0
leaves many data pins just under 110 ps, so a neighbour's new coupling can
lift such a net over the limit (in run signoff-06, net ``_008147_`` of the
core-side reset synchronizer went from under 110 ps in B0 to 111.3 ps in
B1). The stage therefore ends with transition rounds (eco/b1_slew.tcl): each
reads the extraction of the flow's final report, which is sign-off's, and
gives each data net over the limit a free spare buffer near the net's
centre, BUFx4f before BUFx2, whose output takes the loads that lie no
farther from it than from the driver; the changed nets are routed again in
the same incremental flow. Two repair rounds are allowed; a third round
only checks, and a miss there, a miss on a clock net, or no free spare
buffer within 40 um stops the stage.
B1 is held to B0's limits (10 ps hold uncertainty, 110 ps transition) by
signoff/scp_b1.toml, whose [frozen] table keeps ports, pins, pin order,
outline, clock tree and base layers from B0's database.
