Schwerin-SCP interface
======================

Schwerin-SCP is the scalar coprocessor of one vector core. This manual gives
everything that is seen at its ports and registers: the signals and their
protocols, the instruction set that the bundles carry, the vector output and
its operands, the store and release order, the register map, and what a reset
of each clock domain does. Where two requests can meet on one address or
resource, the outcome is stated, or the order is stated to be free.

The top module is ``scp``. Its one parameter is ``NUM_CONTEXTS`` (3 or 4,
default 3), the number of warp contexts. The block is built with three
contexts, the number that the first synthesis set (see the plan).

Ports
-----

Every port is synchronous to ``core_clk`` except the AHB-Lite port (``hclk``),
the two resets and the scan ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - north
     - core-domain reset, active low, asynchronous to ``core_clk``
   * - ``hclk``
     - in
     - 1
     - north
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - 1
     - north
     - AHB-domain reset, active low, asynchronous to ``hclk``
   * - ``bundle_valid``
     - in
     - 1
     - west
     - a bundle is offered
   * - ``bundle_data``
     - in
     - 128
     - west
     - the bundle
   * - ``bundle_ready``
     - out
     - 1
     - west
     - the block takes the bundle; driven from a register
   * - ``vec_valid``
     - out
     - 1
     - east
     - one vector instruction leaves in this cycle
   * - ``vec_instr``
     - out
     - 64
     - east
     - the vector instruction word, unchanged
   * - ``vec_ctx``
     - out
     - 2
     - east
     - its context
   * - ``vec_operand_a``
     - out
     - 32
     - east
     - scalar operand A
   * - ``vec_operand_b``
     - out
     - 32
     - east
     - scalar operand B
   * - ``vec_release``
     - out
     - 1
     - east
     - release token for the oldest unreleased vector load
   * - ``vec_credit``
     - in
     - 1
     - east
     - the vector engine returns one credit
   * - ``lmem_req_valid``
     - out
     - 1
     - south
     - a local-memory request is offered
   * - ``lmem_req_write``
     - out
     - 1
     - south
     - 1 for a store, 0 for a line refill
   * - ``lmem_req_addr``
     - out
     - 19
     - south
     - word address, bits 20:2 of the byte address
   * - ``lmem_req_wdata``
     - out
     - 32
     - south
     - store data, on its byte lanes; lanes whose byte enable is low carry no defined data
   * - ``lmem_req_wstrb``
     - out
     - 4
     - south
     - store byte enables
   * - ``lmem_req_ready``
     - in
     - 1
     - south
     - local memory takes the request
   * - ``lmem_rsp_valid``
     - in
     - 1
     - south
     - one refill beat is on ``lmem_rsp_data``
   * - ``lmem_rsp_data``
     - in
     - 128
     - south
     - refill beat, byte ``i`` of the beat on bits ``8i+7:8i``
   * - ``lmem_ack``
     - in
     - 1
     - south
     - one store is committed
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 
     - north
     - AHB-Lite slave inputs (``haddr`` 12 bits, ``htrans`` 2, ``hsize`` 3, ``hwdata`` 32)
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, held at 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - north
     - scan chain outputs

Bundle
------

A bundle is taken in each cycle in which ``bundle_valid`` and ``bundle_ready``
are both high (the handshake cycle). ``bundle_data`` must be stable while
``bundle_valid`` is high and ``bundle_ready`` is low. ``bundle_valid`` may fall
before a handshake.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:96
     - scalar instruction (RV32IM, or a generator instruction in the custom-0 opcode)
   * - 95:32
     - vector instruction, 64 bits
   * - 31:2
     - PC of the scalar instruction, bits 31:2
   * - 1:0
     - context

The vector core's front end resolves control flow, so bundles arrive on the
executed path. The block takes the PC only from the bundle. A bundle whose
context is ``NUM_CONTEXTS`` or more is dropped whole (neither instruction has
an effect, and nothing is sent east) and recorded in the block fault record.

Scalar instructions
-------------------

Each context has its own 32 registers of 32 bits (``x0`` reads 0), its own
generators and its own fault record. Instructions of one context take effect
in bundle order. Instructions of different contexts also take effect in bundle
order as far as any port or register can show.

.. list-table::
   :header-rows: 1

   * - instructions
     - behaviour
   * - LUI, AUIPC, OP-IMM, OP
     - as RV32I; AUIPC adds to the bundle's PC
   * - MUL, MULH, MULHSU, MULHU, DIV, DIVU, REM, REMU
     - as RV32M, including division by zero and overflow results
   * - JAL, JALR
     - write ``rd`` with PC + 4 and nothing else; the target is computed only to check its alignment
   * - BEQ, BNE, BLT, BGE, BLTU, BGEU
     - write nothing; the condition and target are computed only to check the alignment of a taken branch
   * - LB, LH, LW, LBU, LHU
     - load from local memory through the cache
   * - SB, SH, SW
     - store to local memory through the store buffer, and to the cache on a hit
   * - FENCE
     - waits until the store buffer is empty (every earlier store acknowledged)
   * - FENCE.I
     - cache invalidate: waits for an outstanding refill, then clears every valid bit
   * - custom-0
     - generator instructions (below)
   * - anything else, including ECALL, EBREAK and the CSR instructions
     - illegal instruction fault

A load or store address is ``rs1 + imm``. Local memory is byte addressed with
21-bit addresses. The bytes of a halfword or word are little endian.

Faults
~~~~~~

.. list-table::
   :header-rows: 1

   * - cause
     - name
     - condition
   * - 1
     - illegal
     - the instruction is not in the table above, or a generator instruction names an unused generator or field
   * - 2
     - target
     - a JAL, a JALR or a taken branch has a target whose bit 1 is set
   * - 3
     - range
     - a load or store address has any of bits 31:21 set
   * - 4
     - alignment
     - a halfword access at an odd address, or a word access with address bits 1:0 not zero
   * - 5
     - context
     - a bundle names a context that is not present (block fault record only)

Cause 3 is checked before cause 4. A faulting instruction has no effect: no
register, generator, store, cache line or counter changes because of it, apart
from the fault record. The bundle's vector instruction is still sent as usual,
and an operand that selects the faulting instruction's result reads 0. Only the
first fault of a context is recorded (cause and PC) until software clears the
record. Faults are imprecise outside debug mode: later bundles have already
been taken. In debug mode the block halts after the faulting bundle, before it
takes another one, so the fault is precise.

Generators
~~~~~~~~~~

Each context has four address generators (0 to 3) and two loop generators
(0 and 1). All fields reset to 0.

.. list-table::
   :header-rows: 1

   * - generator
     - field code
     - field
     - width
   * - address generator
     - 0
     - base (a write also sets current to the written value)
     - 21
   * - address generator
     - 1
     - stride
     - 21
   * - address generator
     - 2
     - outer stride
     - 21
   * - address generator
     - 3
     - current address
     - 21
   * - address generator
     - 4
     - link: the loop generator (0 or 1) whose wrap steps this generator
     - 1
   * - loop generator
     - 0
     - index
     - 16
   * - loop generator
     - 1
     - bound
     - 16

An address generator is advanced by setting current to current + stride,
modulo 2^21. A loop generator is advanced by setting index to index + 1, modulo
2^16, and it wraps when that new index equals bound: index is then set to 0
(so a bound of 0 wraps after 65,536 steps). When a loop generator wraps, each
address generator of the same context linked to it sets base to base + outer
stride and current to that new base, in place of its own advance.

Generator instructions use the custom-0 opcode (``0001011``) in the I-type
format. ``imm[2:0]`` selects the generator (0 to 3 address generators, 4 and 5
loop generators 0 and 1; 6 and 7 are illegal), and ``imm[5:3]`` the field.
``imm[11:6]`` is ignored.

.. list-table::
   :header-rows: 1

   * - funct3
     - name
     - behaviour
   * - 000
     - GEN.WRITE
     - writes the field from the low bits of ``rs1``; writes no register
   * - 001
     - GEN.READ
     - writes ``rd`` with the field, zero-extended
   * - 010
     - GEN.NEXT
     - writes ``rd`` with current (address generator) or index (loop generator), zero-extended, and advances the generator
   * - others
     - 
     - illegal

Within one bundle every generator read (by GEN.READ, GEN.NEXT or a vector
operand) sees the generators as they were before the bundle. A generator that
the bundle reads for advancing (GEN.NEXT or an operand) is advanced once,
however often it is read. A GEN.WRITE to a generator cancels every advance and
wrap step of that generator in the same bundle.

Vector output
-------------

The vector instruction word is passed east unchanged. The block reads only its
bits 63:55. An all-zero word is a no-op: nothing is sent east for it, and it
uses no credit.

.. list-table::
   :header-rows: 1

   * - bits
     - meaning
   * - 63:60
     - operand B select
   * - 59:56
     - operand A select
   * - 55
     - vector load

.. list-table::
   :header-rows: 1

   * - select
     - operand
   * - 0
     - none (0)
   * - 1
     - the value of the register named by bits 19:15 of the scalar instruction
   * - 2
     - the value of the register named by bits 24:20 of the scalar instruction
   * - 3
     - the scalar instruction's result: the value it writes, or would write to a nonzero ``rd`` (0 for stores, branches, FENCE, FENCE.I, GEN.WRITE and faulting instructions)
   * - 4 to 7
     - address generator 0 to 3: current, zero-extended; the generator is then advanced
   * - 8, 9
     - loop generator 0 or 1: index, zero-extended; the generator is then advanced
   * - 10 to 15
     - reserved, reads 0

Selects 1 and 2 read the fields whatever the scalar instruction's format is. The
register values are those before the scalar instruction writes its result.

Each vector instruction leaves in one cycle with ``vec_valid`` high, together
with its word, its context and both operands (0 where not selected). Vector
instructions leave in bundle order.

``CREDIT_INIT`` is the number of instruction slots of the vector engine. The
credit count is a signed 9-bit value, set to ``CREDIT_INIT`` (8) by a core
reset. It decreases by one for each instruction sent and grows by one for each
cycle in which ``vec_credit`` is high. A write of ``CREDIT_INIT`` with value N
changes the count by N minus the value that ``CREDIT_INIT`` held before the
write, so credits already in flight stay counted. A write, a send and a credit
return in one cycle all apply::

   count_next = count - send + return + (N - old)

The output stage sends only while the count is above 0. A credit returned in a
cycle can be used from the next cycle on. The count goes negative when
``CREDIT_INIT`` is lowered below the number of credits in flight, and the
vector engine still returns those credits. It must never return more credits
than it was given. For example, with five of eight slots occupied the count is
3, and a write of 8 leaves it at 3.

When the queues are empty, a credit is held and the operands are ready, a
vector instruction whose bundle's handshake is in cycle t leaves in cycle t + 5.
In steady state one bundle is taken and one vector instruction leaves every
cycle, while each credit's round trip is at most ``CREDIT_INIT`` cycles and
each store's acknowledge comes at most four cycles after its request is taken.
A store hit holds a load or store behind it to the same data macro for a
cycle, and a divide holds the intake for 34 cycles. A full vector queue (64 entries) stops the intake.

Release of vector loads
~~~~~~~~~~~~~~~~~~~~~~~

A vector instruction with bit 55 set is a vector load. Its address is operand
A's bits 20:0. Each vector load is tagged with the number of scalar stores in
bundles up to and including its own. Its release token is ``vec_release``, high
for one cycle. Tokens come in the order in which the loads left, at most one a
cycle, never in or before the cycle in which their load leaves, and never
before the cycle after the ``lmem_ack`` that commits the last store counted in
the load's tag. A token comes once every counted store is committed and the
loads ahead of it are released. Up to 128 sent vector loads can wait for their
tokens. While 128 wait, the next vector load, and everything behind it, waits
in the output stage.

Stores are bounded against the oldest tag that the block still holds: that of
the oldest vector load waiting for its token, else that of the vector
instruction in the output stage, else that of the head of the vector queue.
While the number of stores taken is 2^14 or more ahead of that tag, further
stores wait. A vector load's tag therefore never falls more than 2^14 behind the
committed count, and the 16-bit compare that releases it is exact.

Local memory
------------

The request channel is valid/ready: a request is held, unchanged, until it is
taken in a cycle with ``lmem_req_valid`` and ``lmem_req_ready`` both high.

Stores
~~~~~~

Every store that takes effect is sent as one write request
(``lmem_req_write`` high) with its word address, its data on its byte lanes and
its byte enables. Lanes whose byte enable is low carry no defined data.
Stores are sent in bundle order, across contexts. Local memory
returns one ``lmem_ack`` pulse for each write, in request order, any number of
cycles later. A store is committed when its acknowledge returns. Up to eight
stores can be buffered (sent or not yet sent, and not yet acknowledged).

Refills
~~~~~~~

A load that misses in the cache sends one read request (``lmem_req_write``
low) with the line's address (``lmem_req_addr[4:2]`` zero, ``lmem_req_wdata``
and ``lmem_req_wstrb`` zero). Local memory returns two beats on
``lmem_rsp_data`` with ``lmem_rsp_valid`` high, bytes 0 to 15 of the line and
then bytes 16 to 31, any number of cycles after the request and with any gap
between them. There is no ready on the response: the block takes every beat.
At most one refill is outstanding. A refill request is sent only when no
buffered store lies in the line, so local memory needs no ordering between
reads and writes.

Load results
~~~~~~~~~~~~

A load returns the bytes of the latest earlier store in bundle order to each
address, or the bytes that local memory held before the block's stores. The
block sees no other writer of local memory. After another agent writes local
memory, software must execute FENCE.I (or write CONTROL.INVALIDATE) before
loading from it.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - load and store to one word, in either order
     - the load sees exactly the stores that precede it in bundle order; a load that overlaps a buffered store in part waits until that store is acknowledged
   * - store hit and refill beat on one data macro in one cycle
     - the beat is written first; the store-hit row waits in the write register and is written later; loads read the write register, so both updates are kept
   * - refill and a store to the refilling line
     - the store is held in MEM from the cycle after the miss is found, also while the refill request waits for buffered stores to its line, until the refill has written the line; it then updates the line as a hit and enters the store buffer
   * - refill tag write and a load or store held in MEM
     - the access repeats its tag and data reads after the tag write before it advances, so a hit on the victim line from before the refill is never used
   * - load to the victim line during a refill
     - the victim's valid bit is cleared when the request is sent, so the load misses and waits for the current refill to end
   * - credit return and send in one cycle
     - both count: the credit count is unchanged
   * - ``CREDIT_INIT`` write, a send and a credit return in one cycle
     - all three apply to the count, as given in section Vector output
   * - release token and a new vector load in one cycle
     - independent: the token is for an older load, and the new load joins the end of the waiting list
   * - AHB write of a counter and an increment in one cycle
     - the write wins: the counter reads 0 afterwards
   * - AHB write of ``CONTROL`` or a fault record and an event in one cycle
     - the write is applied after the event: a cleared fault record stays clear, and a fault in the same cycle is lost
   * - two contexts' instructions in one stage
     - not possible: one bundle per stage

Configuration registers
-----------------------

The AHB-Lite slave takes 32-bit transfers (``hsize`` 2) at word-aligned
addresses. A transfer is started in a cycle with ``ahb_hsel``, ``ahb_htrans[1]``
and ``ahb_hready`` high. The slave inserts wait states (``ahb_hreadyout`` low,
``ahb_hresp`` low) while the access crosses to ``core_clk`` and back, then
completes it with ``ahb_hreadyout`` high and, for a read, the data on
``ahb_hrdata``. An ERROR response is the usual two cycles: ``ahb_hresp`` high
with ``ahb_hreadyout`` low, then both high. ERROR is returned for another
``hsize``, an unaligned address, a register-file window access while the block
is not halted or for a context that is not present, and any access while the
core domain is in reset. Addresses that are not listed read 0 and ignore
writes.

Writes to the read-only registers (access RO below) differ between
revisions. Reads are the same in every revision.

.. list-table::
   :header-rows: 1

   * - revision
     - write to a read-only register
   * - A0, B0 (release 1.0)
     - completes with OKAY and has no effect
   * - B1 and later
     - completes with ERROR and has no effect

The read-only registers are ID, STATUS, CREDITS, QUEUE_HEAD_PC,
QUEUE_HEAD_TAG, BLOCK_FAULT_PC and FAULT_PC c of each present context. The
fault record addresses of a context that is not present are not listed, so a
write to them completes with OKAY in every revision.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x5343_0100 + NUM_CONTEXTS
     - identification
   * - 0x004
     - CONTROL
     - RW
     - 0x1
     - bit 0 ENABLE, bit 1 DEBUG, bit 2 HALT, bit 3 RESUME, bit 4 INVALIDATE
   * - 0x008
     - STATUS
     - RO
     - 
     - bit 0 HALTED, bit 1 store buffer empty, bit 2 no vector instruction waits to be sent and no sent vector load waits for its token, bit 3 a fault record is valid
   * - 0x00C
     - CREDIT_INIT
     - RW
     - 8
     - bits 7:0, the number of instruction slots of the vector engine; a write moves the credit count by the change
   * - 0x010
     - CREDITS
     - RO
     - 8
     - the credit count, sign-extended from 9 bits to 32; in a cycle with ``vec_valid`` high it still counts the instruction that leaves
   * - 0x014
     - QUEUE_HEAD_PC
     - RO
     - 0
     - PC (bits 31:2) and context (bits 1:0) of the oldest vector instruction not yet sent, in the output register or the vector queue; 0 while no vector instruction waits
   * - 0x018
     - QUEUE_HEAD_TAG
     - RO
     - 0
     - of the same instruction: bit 31 a vector instruction waits, bit 16 vector load, bits 15:0 store-count tag; 0 while no vector instruction waits
   * - 0x020
     - BLOCK_FAULT
     - RW
     - 0
     - bit 31 valid, bits 9:8 context field, bits 3:0 cause; any write clears the record. A record that is not valid reads 0, its PC included
   * - 0x024
     - BLOCK_FAULT_PC
     - RO
     - 0
     - PC of the recorded bundle
   * - 0x040 + 8c
     - FAULT_CAUSE c
     - RW
     - 0
     - context c: bit 31 valid, bits 3:0 cause; any write clears the record. A record that is not valid reads 0, its PC included
   * - 0x044 + 8c
     - FAULT_PC c
     - RO
     - 0
     - context c: PC of the faulting instruction
   * - 0x080 + 8n
     - COUNTER_LO n
     - RW
     - 0
     - counter n, bits 31:0; a read also copies bits 47:32 to COUNTER_HI n; any write clears the counter
   * - 0x084 + 8n
     - COUNTER_HI n
     - RW
     - 0
     - bits 47:32 of counter n as copied by the last read of COUNTER_LO n; any write clears the counter
   * - 0x200 + 4(32c + r)
     - REGISTER c, r
     - RW
     - 0
     - register r of context c, only while HALTED

CONTROL bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - behaviour
   * - 0
     - ENABLE
     - while 0, no bundle is taken; bundles already taken complete
   * - 1
     - DEBUG
     - while 1, a bundle is taken only after the previous one has completed (left WB, with its refill written), and a fault halts the block
   * - 2
     - HALT
     - written 1, no further bundle is taken; reads 1 from then until a resume, also when a debug-mode fault set it
   * - 3
     - RESUME
     - written 1, clears HALT; reads 0. A write with both HALT and RESUME set resumes.
   * - 4
     - INVALIDATE
     - written 1, invalidates the cache as FENCE.I does, after any outstanding refill; reads 0

STATUS.HALTED is 1 while HALT is 1 and, in the cycle before, no bundle was in
the pipeline or taken at the west port and no refill was outstanding. It
clears in the cycle in which HALT clears. The store buffer can still be
draining.

Counters (48 bits, wrapping):

.. list-table::
   :header-rows: 1

   * - n
     - counts
   * - 0
     - bundles taken (handshakes)
   * - 1
     - vector instructions sent
   * - 2
     - loads executed (a faulting load is not counted)
   * - 3
     - loads that hit, in the cache or wholly in the store buffer
   * - 4
     - loads that missed and refilled
   * - 5
     - stores executed
   * - 6
     - release tokens
   * - 7
     - stall cycles: ``bundle_valid`` high and ``bundle_ready`` low, outside reset

Clocks and resets
-----------------

``core_clk`` and ``hclk`` are asynchronous. All registers of the core domain
are reset synchronously from ``core_rst_n`` through a two-stage synchronizer.
The AHB slave's reset follows the fall of ``hresetn`` at once and is released
through another two-stage synchronizer. The register files
and generators reset to 0. ``core_clk`` must run for at least three cycles
while ``core_rst_n`` is low, and ``hclk`` likewise while ``hresetn`` is low.

Core-domain reset
~~~~~~~~~~~~~~~~~

The core domain is in reset from the third ``core_clk`` rising edge at which
``core_rst_n`` is sampled low until the second rising edge at which it is
sampled high. A change of ``core_rst_n`` close to a clock edge can be sampled
one edge later. While it is in reset, ``bundle_ready``, ``vec_valid``, ``vec_release``
and ``lmem_req_valid`` are low, ``lmem_rsp_valid``, ``lmem_ack`` and
``vec_credit`` are ignored, and AHB transfers complete with ERROR. A transfer
started within three ``hclk`` cycles before the reset ends can instead
complete with OKAY after it, and is then performed once. Every
buffered store and the queued vector instructions are discarded.
``core_rst_n`` is shared with the vector engine and the local-memory arbiter,
which drop their own transfers with it, so no acknowledge, beat or credit of
before the reset arrives after it.

An AHB transfer that is in progress when the core domain enters reset
completes either with ERROR or with OKAY after the reset, in which case it is
performed once. A transfer answered with ERROR has no effect. An OKAY within
three ``hclk`` cycles after ``core_rst_n`` falls belongs to a transfer
performed before the reset, which clears what it wrote. A later OKAY belongs
to a transfer performed once after the reset. The first bundle or
local-memory response in the cycle after the reset ends is taken normally, and
so is an AHB access in the first ``hclk`` cycle that begins after that
``core_clk`` edge.

AHB-domain reset
~~~~~~~~~~~~~~~~

From the fall of ``hresetn`` until the second ``hclk`` rising edge at which
it is sampled high, ``ahb_hreadyout`` is high, ``ahb_hresp`` is low and no
transfer is taken. Nothing is taken from the bus once ``hresetn`` has fallen.
The core runs on. A transfer that an AHB reset cuts is performed in the core
domain once, with its data, or not at all, and no later transfer completes
with its data. A transfer started in the first cycle after the AHB reset ends
is performed normally.
