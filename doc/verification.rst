Schwerin-SCP verification
=========================

The block is checked at its ports against a reference model written from
*Schwerin-SCP interface*. The model runs each test at the level of
instructions and predicts what the block must send and answer. A
self-checking testbench plays the same stimulus into the RTL with its own
timing for local memory, credits and AHB traffic, and compares everything
that leaves the block with the prediction. The store-ordering protocol and
the operand selects of EX are checked apart from this in the Murphi models of
*Store-ordering protocol models*.

Reference model and vectors
---------------------------

model/scp_model.py executes bundles in program order for every context. It
keeps the register files, generators, fault records, configuration registers,
counters and local memory, and it is built with ``NUM_CONTEXTS`` = 3 (ID
0x5343_0103), the value of the RTL. Timing does not enter the model. It
gives the order and content of the vector instructions, the stores, the
release tokens and every register read, and the bench decides when each may
or must appear. Local memory starts with a hash of each word address, which
the bench computes the same way.

model/generate.py builds the ten runs from the model, the assembler
(model/assembler.py), the random traffic (model/traffic.py) and the case
files. It writes four files for each run to tb/vectors/: the stimulus, the
expected vector instructions, the expected stores and the expected release
tokens. Case files named ``fault_*.case`` go to the ``faults`` run and every
other case file to the ``directed`` run. Every trace is built in a scratch
folder first, so a case that cannot be read or assembled stops the generation
with its file and line, and no vector file is written.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make vectors``
     - regenerates tb/vectors/
   * - ``model/generate.py --check``
     - regenerates into a scratch folder and fails on any file that differs (in CI)
   * - ``make test``
     - ``signoff run`` of lock, design, bench, coverage and mutants
   * - ``make model``
     - the Murphi models (outside CI)

Testbench
---------

tb/scp_tb.sv drives bundles with optional idle gaps, plays local memory with
a latency, a gap between the two refill beats and a ready probability set by
the stimulus, returns credits after a set delay or holds them, and runs AHB
transfers, resets and writes to local memory by another agent. ``core_clk``
runs at 1.111 ns and ``hclk`` at 2.5 ns, out of phase. A run fails at the
first mismatch, and the last line of a passing run is ``BENCH PASS``. With
``+verbose`` the bench also prints the cycle of every handshake, vector
instruction sent, refill request, refill beat and core reset.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - vector output
     - Every instruction, context and both operands in order, never without a credit.
   * - stores
     - Every store request (word address, data on strobed lanes, strobes) in order, at most eight unacknowledged.
   * - refills
     - One outstanding at a time, never for a line with an unacknowledged store.
   * - release tokens
     - In order, never before the acknowledge that commits the last counted store or in the cycle in which the load leaves, and at most 16 cycles after both.
   * - store bound
     - In every cycle, stores sent stay within 2^14 of the tag of the oldest waiting vector load and of the oldest vector instruction not yet sent.
   * - AHB
     - Every read against the model under its mask, OKAY or ERROR as the model says, zero-wait OKAY for IDLE.
   * - latency
     - A flagged bundle's vector instruction leaves exactly five cycles after its handshake.
   * - steady run
     - The bundles of a run marked in a case file are taken on consecutive cycles, and their vector instructions leave on consecutive cycles.
   * - paced run
     - Each vector instruction of a marked run leaves in the first cycle in which it is five cycles past its handshake, the one before it has left and the credit count, with every credit returned in earlier cycles, is above 0.
   * - queue head
     - A QUEUE_HEAD_TAG or QUEUE_HEAD_PC read that races the vector output returns the fields of an instruction that was the head in some core cycle of the transfer, or 0 if some cycle may have had none. An instruction counts as waiting from five cycles after its handshake until it leaves.
   * - cut writes
     - A write cut by an AHB reset reads back at once with its old value or the written one.
   * - core reset
     - ``bundle_ready``, ``vec_valid``, ``vec_release`` and ``lmem_req_valid`` low from the third rising edge after the fall until the reset ends.
   * - progress
     - A run fails after 50,000 cycles without progress, or when the trace is not complete at its end.
   * - steady rate
     - In ``workload``, at least 0.99 bundles and 0.99 vector instructions a cycle over the measured window.

Runs
----

The runs are selected with ``+test=NAME`` (``+seed=N`` for ``random``) and
are listed in design.json.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - stimulus
   * - ``workload``
     - Warms both ways of 64 sets, then 24,000 bundles in rotating contexts: ALU, cached loads, stores, multiplies, generators and jumps, with about one vector load in ten. Local memory answers in two cycles and credits return at once. The rate is measured from bundle 2,000 to bundle 22,000, and the ALU bundles at every 97th position are checked for latency.
   * - ``random``, seed 1
     - Mixed random traffic over six regions, faults included, with 10% intake gaps, credits up to 6 cycles late and local memory at 1 to 29 cycles, beat gaps up to 7 and a ready rate of 60 to 100%. In both seeds the counters and fault records are cleared midway.
   * - ``random``, seed 2
     - Compute-heavy random traffic (more multiplies, divides and generators) with ``CREDIT_INIT`` = 2, credits up to 12 cycles late and random AHB reads and transfers to other slaves.
   * - ``storm``
     - Random traffic with most loads and stores on 18 lines that share three sets, with local memory at 5 to 59 cycles, beat gaps up to 19 and a ready rate down to 30%.
   * - ``release``
     - Vector loads behind slow stores, 200 vector loads behind one store that takes 400 cycles (more than the 128 entries of the address queue), 160 loads with eight tags over several passes, then random ordering traffic.
   * - ``starve``
     - 38,770 stores, most of them committed while the credits are held and vector loads wait. The intake must stall exactly at the oldest held tag plus 2^14, and the bound must move only when that tag is released.
   * - ``faults``
     - The ``fault_*`` cases, bundles naming the missing context 3, random traffic in normal mode with about one instruction in nine chosen to fault, then debug mode up to 12 halts, each followed by reads of STATUS, CONTROL, the fault records and the register window, a window write and a resume.
   * - ``core_reset``
     - Three core resets of 64, 8 and 40 cycles in mid-traffic, with spurious responses, acknowledges and credits while in reset, then 12 resets of 12 cycles that meet a CONTROL write 0 to 5 ``hclk`` cycles after its address phase. ID reads run during every reset but the second.
   * - ``ahb_reset``
     - Mixed random traffic without faults and with 40% intake gaps, and 48 ``hresetn`` pulses of 1, 2 or 5 cycles that fall 0 to 15 cycles into a CONTROL write or an ID read, each followed by transfers in the first cycle after the reset. Then 27 pulses of 1, 2 or 6 cycles that cut a CONTROL or ``CREDIT_INIT`` write in its first, second or third data-phase cycle, 0.3, 1.25 or 2.2 ns after the ``hclk`` edge, each read back in the first cycle after the reset. From the fall the master drives IDLE and write data of 0 or 0xA5A5_A5A5.
   * - ``directed``
     - A clean core reset and invalidate before each part, then the generated sections below and every case file not named ``fault_*``.

.. list-table::
   :header-rows: 1

   * - directed section
     - what it exercises
     - finding or rule
   * - miss_hazards
     - a miss followed by a use (ALU, store, vector operand) or an overwrite at distances 1 to 3, in one context and across contexts
     - R1, CE1
   * - store_rows
     - two to four stores of mixed size to one row of a cached line, from one or several contexts, then loads
     - R2
   * - victim_refills
     - loads and stores to the victim, the refilling line and another line while a refill runs
     - R3, CE2
   * - forwarding
     - loads served wholly or in part from slow stores in the store buffer
     - plan, rule 1
   * - stale_lines
     - lines invalidated by FENCE.I and written past the cache, next to sets that are valid again
     - plan, rule 5
   * - beat_collisions
     - store hits to both ways and both halves of one set while the beats of a refill to another set arrive, 0 to 7 bundles behind the miss, with beat gaps
     - R3, CE2
   * - credit_reuse
     - paced runs with credits returned at a fixed delay: ``CREDIT_INIT`` = 1 and each credit back in the next cycle (one instruction every other cycle), ``CREDIT_INIT`` = 8 with a round trip of 8 cycles (one every cycle), and a CREDITS read that must give 5 while one instruction leaves every cycle with three credits out
     - interface, Vector output
   * - queue_head_race
     - vector loads with credits held to one, two back to back and then one every 2 to 4 cycles, so that a load reaches the empty vector queue while the one ahead of it leaves, with QUEUE_HEAD_TAG and QUEUE_HEAD_PC read throughout
     - interface, Configuration registers

Directed cases
--------------

A case file (tests/cases/) holds one bundle a line, a context number and an
instruction with an optional vector word, and directives for timing, steady
runs, core resets, AHB accesses and reads of state. The reader
(model/casefile.py) lists the directives.

.. list-table::
   :header-rows: 1

   * - file
     - what it exercises
     - finding or rule
   * - alu_muldiv.case
     - division by zero and overflow, high products, shift amounts, comparisons, links and results written to x0
     -
   * - bypass_divider.case
     - bundles that wait behind a divide for a result (ALU, product) from two or three places ahead, and uses of the quotient
     - R15
   * - bypass_refill_beat.case
     - a hit load held in MEM by refill beats, with a bundle behind it that reads a result (ALU, product, load) from two or three places ahead
     - R15
   * - bypass_wb_hold.case
     - bundles held behind WB (a refill write to the same context, a full vector queue) that read results from two and three places ahead
     - R15
   * - collision_refill_victim.case
     - loads and stores to the victim, the other line of the set and the refilling line during a refill
     - R3, CE2
   * - collision_refill_write_register.case
     - store hits to another set meeting refill beats on the same data macro, through the write register
     - R3
   * - collision_store_row.case
     - back-to-back store hits to the two words of one row, then loads of both
     - R2
   * - cover_oldest_tag_queue_head.case
     - a queue backlog behind kept credits that drains while vector instructions arrive every other cycle, so the oldest held tag is taken from the vector-queue head
     -
   * - fault_causes.case
     - every cause in normal mode, first fault only, range before alignment, targets, illegal encodings and unused major opcodes, a faulting store or generator write that changes nothing, a bundle of context 3
     - R6
   * - fault_debug.case
     - a fault in debug mode halts before the next bundle, with bundles of other contexts waiting, and a miss completes before the next bundle
     -
   * - fence_invalidate.case
     - FENCE.I and CONTROL.INVALIDATE after another agent writes local memory, and FENCE behind slow stores
     - plan, rule 5
   * - generators.case
     - loop and address generators, links, wrap at the bound and at 65,536 steps, field widths, ignored immediate bits
     -
   * - latency_isolated.case
     - the five-cycle latency alone and back to back, one late credit, and a miss that holds back only what uses its register (also a miss to x0)
     - R1
   * - loads_stores.case
     - byte lanes, sign extension, overlapping stores, loads that overlap slow stores in part, a store miss then loads of its line
     - plan, rule 1
   * - miss_across_contexts.case
     - a miss in context 0 while context 1 uses and overwrites its own x5
     - R1
   * - miss_overwrite_d1.case, miss_overwrite_d2.case, miss_overwrite_d3.case
     - a load miss on x5, then x5 overwritten at distance 1, 2 or 3
     - R1, CE1
   * - miss_partial_overlap.case
     - a word load that overlaps a buffered byte store in part waits for its acknowledge
     - plan, rule 1
   * - miss_store_buffer_line.case
     - a miss on a line with buffered stores waits until they are acknowledged
     - plan, rule 2
   * - miss_use_d1.case, miss_use_d2.case, miss_use_d3.case
     - a load miss on x5, then a store and a vector operand that read x5 at distance 1, 2 or 3
     - R1
   * - mul_core_reset.case
     - core resets with multiplies in DE, EX, MEM and WB, then multiplies and reads of their destination
     -
   * - mul_result_latency.case
     - products as vector operands, alone, back to back and with operands from the bypass, each leaving five cycles after its handshake
     - R14
   * - mul_result_rate.case
     - runs of 24 bundles with products as vector operands over three contexts, also fed back at distance 2 and 3, at one bundle and one vector instruction a cycle
     - R14
   * - mul_use_d1.case, mul_use_d2.case, mul_use_d3.case
     - MUL, MULH, MULHSU and MULHU into x5 with Booth corner operands, then an ALU instruction, a store, a load address and a vector operand that read x5 at distance 1, 2 or 3, in the same context and in another one
     - plan, bypasses
   * - ordering_tokens_in_order.case
     - vector loads from two contexts with stores between them, tokens in order
     -
   * - ordering_vector_load_waits.case
     - a vector load behind buffered stores, its token after the last acknowledge
     -
   * - registers.case
     - transfer sizes, alignment, unlisted addresses, credits, a ``CREDIT_INIT`` write with instructions waiting, counters, ENABLE, HALT, the window and a resume written with HALT
     -
   * - status_busy.case
     - STATUS while a store waits for its acknowledge and while a vector load waits for its token
     -
   * - store_buffer_forward_youngest.case
     - two stores to one word three entries apart in the store buffer, with two other stores between them, then a load that must take the younger one, at every slot of the buffer
     - plan, rule 1

Readings of the interface manual
--------------------------------

Where *Schwerin-SCP interface* leaves a choice, the model and the bench take
the reading below and check nothing beyond it.

Registers:

1. FAULT_PC and BLOCK_FAULT_PC hold the bundle PC with bits 1:0 zero. They are
   compared only while the record is valid, or while it has not been set since
   reset, when they read 0.
2. After a write clears a record, only bit 31 of FAULT_CAUSE and BLOCK_FAULT is
   compared.
3. While the vector queue is empty, only bit 31 (0) of QUEUE_HEAD_PC and
   QUEUE_HEAD_TAG is compared, except before the first vector instruction after
   a reset, when the whole word must be 0. With credits held, the head is the
   oldest vector instruction not yet sent, not the one in the output register.
   For a head that is not a vector load, tag bits 15:0 are not compared.
4. Counters 3 (hits) and 4 (misses) depend on timing. Only their sum is checked,
   against counter 2 (loads), and only while the three were last cleared
   together.
5. Counter 7 counts every core cycle from the second rising edge after
   ``core_rst_n`` rises in which ``bundle_valid`` is high and ``bundle_ready``
   low. The bench counts these cycles itself and compares exactly.
6. STATUS bit 3 (a fault record is valid) includes BLOCK_FAULT.
7. A CONTROL write with HALT and RESUME both 0 does not clear HALT. Only RESUME
   does.
8. A ``CREDIT_INIT`` write while instructions wait with no credit takes effect
   at the write. Every send and credit return seen between its address phase
   and its completion counts as after it, and the run fails if more
   instructions leave than the written count and the returns allow. The model
   makes such a write only when no instruction can use the old count.
9. GEN.NEXT with an unused field code is illegal. No test depends on it.

Faults and stores:

10. A bundle for a missing context (cause 5) in debug mode halts the block like
    any other fault.
11. Store-count tags and the 2^14 store bound count only stores that take
    effect. A faulting store is not counted.
12. Store data is compared only on byte lanes whose strobe is set.
13. A release token must come within 16 cycles once its load has left, its
    counted stores are committed and the tokens ahead of it have come. The
    manual gives no bound.
14. Only a vector instruction not yet sent (in the output stage or at the head
    of the vector queue, load or not) holds the store bound for good, because a
    sent load waits only for stores already taken.
15. A core reset is not taken to clear the cache. The bench never loads words
    that a reset leaves unknown, and after a reset at which it restores local
    memory it writes CONTROL.INVALIDATE.

AHB and resets:

16. An IDLE transfer that selects the slave gets a zero-wait OKAY.
17. A one-cycle ``hresetn`` pulse spans exactly one ``hclk`` rising edge. The
    section Clocks and resets asks for three ``hclk`` cycles with ``hresetn``
    low, but the section AHB-domain reset and finding R5 require a reset of one
    cycle to work, and the bench applies the shorter one.
18. A transfer cut by an AHB reset, if it is performed, is performed before any
    later transfer. The bench writes CONTROL in the first cycle after the reset
    and reads it back.
19. The first cycle after a reset ends, in either domain, begins at the second
    rising edge after the reset input rises. The bench starts a bundle and an
    AHB address phase there.
20. An OKAY completion is accepted up to 7.51 ns (three ``hclk`` cycles) after
    ``core_rst_n`` falls. From then until the core domain leaves reset, an OKAY
    fails the run.
21. A transfer whose address phase is accepted from 10 ns after the fall of
    ``core_rst_n`` to 15 ns before its rise must complete with ERROR, also when
    it would complete after the reset. The margins cover both synchronizers,
    and outside them either answer is accepted.
22. A CONTROL write that meets a core reset must be in effect (DEBUG reads 1)
    if it completes with OKAY after the reset. If it completes with OKAY before
    the reset ends, or with ERROR, DEBUG must read 0 after the reset.

Function run of commit 0e69968
------------------------------

``signoff run signoff/scp.toml --only design,bench`` and ``--only
coverage,mutants`` ran on commit 0e69968, the frozen RTL with the directed
cases of the execute-stage change. Every group passed, and the verdict was
SIGNOFF PARTIAL because the other groups were left out.

.. list-table::
   :header-rows: 1

   * - group
     - items
     - result
   * - design
     - 14 of 14
     - pass
   * - bench
     - 14 of 14 (the ten runs, the instance, both clocks and the reset)
     - pass, every run ``BENCH PASS``, 1.0 bundles and 1.0 vector instructions a cycle
   * - coverage
     - 3 of 3
     - 1,075 of 1,076 lines (99.91%) and 511 of 513 branches (99.61%), limits 90%
   * - mutants
     - 2 of 2
     - 27 of 30 caught in the draw ``all`` (90%, 2 more proved equivalent), 19 of 20 in the draw ``control`` (95%), limits 85% and 70%

The line and branch that the change left unreached, the oldest held tag taken
from the vector-queue head (rtl/scp_vector_out.sv lines 229 and 232), are
reached again by cover_oldest_tag_queue_head.case: with it the bench and
coverage groups gave 1,076 of 1,076 lines and 512 of 513 branches (commit
a6552ec). The branch still not reached is the EX-compare choice for an
access that enters MEM while a write row is held (rtl/scp_lsu.sv line 244): a
write row is only held while MEM is stalled, so no access enters MEM then,
and whether the case can occur at all has not been proved.

The function run of commit e96f13d gave the counts below. Later cases
lengthened the directed run (150,696 cycles at commit b64f09f, 190,158 with
the cases of the execute-stage change).

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - vector instructions
     - stores
     - release tokens
     - AHB transfers
   * - workload
     - 28,840
     - 24,000
     - 3,589
     - 2,427
     - 140
   * - random, seed 1
     - 36,333
     - 2,581
     - 777
     - 519
     - 342
   * - random, seed 2
     - 27,437
     - 3,826
     - 365
     - 1,150
     - 705
   * - storm
     - 50,759
     - 1,253
     - 1,093
     - 365
     - 391
   * - release
     - 39,818
     - 1,939
     - 766
     - 1,329
     - 464
   * - starve
     - 51,657
     - 14
     - 38,770
     - 3
     - 76
   * - faults
     - 36,678
     - 442
     - 101
     - 50
     - 814
   * - core_reset
     - 19,635
     - 1,392
     - 495
     - 413
     - 324
   * - ahb_reset
     - 15,264
     - 1,853
     - 586
     - 368
     - 282
   * - directed
     - 137,370
     - 1,239
     - 486
     - 9
     - 1,281

The ``workload`` run gave 1.0 bundles and 1.0 vector instructions a cycle
over its window from 4,531.2 ns to 26,751.2 ns (``bench_bundles_per_cycle``,
``bench_vec_per_cycle``) and took 28,840 cycles (``bench_cycles``). In
``starve`` the intake stalled at 16,386 stores twice and at 21,387 stores
after the oldest tag moved, as required. The longest wait for a release token
after its stores were committed was 2 cycles, in ``workload``, ``core_reset``
and ``ahb_reset``. In ``release`` 128 vector loads waited at once. In
``core_reset`` 8 transfers completed with ERROR and 5 with OKAY after a fall
of ``core_rst_n``, and in ``ahb_reset`` 12 resets cut a transfer in its wait
states.

Cycle model of the operand selects
----------------------------------

The cycle model of *Store-ordering protocol models* (section Cycle model)
holds the operand selects and the operand register of the store in EX, as the
RTL registers them. The selects are made as the store leaves DE and made again
every cycle while it is held, and the multiplexer output is loaded back into
the operand register. An invariant checks in every state that the operand
equals the program-order value of the register, unless a load of the same
context is in MEM or a refill for that context is pending. Store data is the
only operand that the model passes through the selects. ALU chains, address
operands, the multiplier, the divider and faulting producers are covered by
the directed cases alone (bypass_divider, bypass_refill_beat, bypass_wb_hold,
review_faulting_producer and review_hold_behind_miss).

The model run of this change was ``taskset -c 12,13 make model``, with rumur
2025.02.02 and its four threads on two cores (log ``build/murphi/make.log``).
Every configuration passed.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - verdict
   * - message_data
     - 1,431,936
     - 5,798,672
     - 31 s
     - pass
   * - message_order
     - 6,263,808
     - 28,882,112
     - 113 s
     - pass
   * - pipeline
     - 1,226,684
     - 51,817,560
     - 260 s
     - pass

The cycle model before the change explored 1,201,784 states in 223 s on the
same two cores, against 98 s on four in the earlier run. On two cores the
pipeline run is thus within 40 s of the 300 s limit of the model script.

``taskset -c 12,13 make -C model/murphi faults`` then gave a counterexample
for each of the 13 planted faults (log ``build/murphi/faults.log``). The two
faults of the new mechanism fail on the new invariant:

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - line of the run
   * - fault_held_selects
     - the held store keeps its selects
     - ``fault_held_selects: fail, 3748 states, 1 s, .../fault_held_selects.m:177.14-27: read of undefined value in stage.expected within property "ex operand is the latest register value"``
   * - fault_held_load_back
     - the multiplexer output is not loaded back
     - ``fault_held_load_back: fail, 16651 states, 0 s, invariant "ex operand is the latest register value" failed``

In the first, the kept MEM select names a stage that a result has left, and
the model reads the empty stage. Each fault is made by setting its constant
(``HELD_SELECTS_REMADE``, ``HELD_OPERAND_LOADED_BACK``) to false in a copy of
the model under build/murphi.

Mutant survivors
----------------

Four mutants survive the draw of commit 0e69968. Mutants 23, 28 and 31 also
survived the run of commit 3dad54f (28 and 31 were 28 and 30 in that of
commit e96f13d). Mutant 92 is the divider survivor 93 of both runs,
renumbered because the multiplier's RTL changed. In an earlier run a fifth survivor, mutant 3
(rtl/scp_store_buffer.sv line 162), read the distance from entry 6 to entry 1
as 3 instead of 2, so that a load overlapping both took the two entries ORed
together. It is caught by store_buffer_forward_youngest.case. The four below
cannot be caught by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - reason
   * - 23 (all)
     - rtl/scp_ahb_crossing.sv line 43, the next value of ``busy`` inverted. The inversion is placed behind the reset, so the flop takes the inverse of its next value in every cycle and not only in reset.
     - ``busy`` then no longer blocks a second capture between the capture and ``access_done`` (lines 39 and 52 to 55). Every transfer is performed twice on consecutive core cycles, a register-file window transfer four times, and all of them before the acknowledge. A capture can also wait one cycle longer. Every register access is idempotent when it is repeated one cycle later, and a repeated ``CREDIT_INIT`` write sees the new value, so it changes the count by 0. The repeat differs only against an event of that same cycle, for example a counter cleared during a run of its event ends one lower. The bench cannot place that cycle, because the crossing latency moves with the clock phase and is not modeled. A copy of the RTL with only the reset value of ``busy`` inverted fails every run, because no transfer completes.
   * - 28 (all)
     - rtl/scp_sram_queue.sv line 11, ``vec_operand_a[4]`` (bit 4 of the vector-load address) stuck at 1 at the write data of the upper address-queue macro
     - The address queue stores context and address beside the tag but reads back only the tag (rtl/scp_address_queue.sv), so no output shows these bits. The stored context and address could be removed.
   * - 31 (all)
     - rtl/scp_registers.sv line 213, the next value of ``counter_snapshot`` stuck at 0
     - The snapshot holds counter bits 47:32, which need 2^32 events. Every run reads each HI register and expects 0, which is all a simulation can reach.
   * - 92 (control)
     - rtl/scp_divider.sv line 56, ``start`` stuck at 1 for ``negate_quotient`` only
     - The register is then reloaded every cycle from the EX operands. The divider takes them from the EX operand multiplexer, whose output is loaded back into the operand registers while the divide is held in EX. Their producers are older than the divide, so the operands, and the sign, are the same at every reload. The result is read only while the divide is in EX. No equivalence proof was obtained for it.

The function run draws its mutants with the default seed. Other draws are not
part of it.

Own checks
----------

The checks below measure what ``signoff`` does not. scripts/own_checks.sh
runs them on the flow's final results (6_final.odb, 6_final.v, 6_final.spef
and the chain record build/flow/reports/scan/chains.json) and prints one
PASS or FAIL line for each check with its figure, followed by a tally. It
exits with status 1 when any check fails. A check that cannot run (a missing
tool or file, a crash, a time-out or an output line that it cannot read) also
fails. Another database is given with ``--db``, and its netlist is then
written from it unless ``--netlist`` is given. ``--spef``, ``--chains`` and
``--hold-limit`` set the other inputs. Every check counts the spare cells
(instances named ``spare_*``) apart from the cells, flops and nets that it
measures. The OpenROAD sessions use four threads,
and each timing session loads one corner.

.. list-table::
   :header-rows: 1
   :widths: 16 22 46 16

   * - check
     - script
     - measure
     - limit
   * - scan_shift
     - scan_shift.py
     - A pseudo-random pattern is shifted through all 16 chains of the gate-level netlist in Icarus, with ``scan_en`` high and both clocks at 10 ns. Every ``scan_out`` is compared in every cycle once its chain is full. The expected bit is the input bit delayed by the chain length and inverted once per flop, because the SDFH flops have only QN. The chain lengths come from the stitcher's record, which must name exactly the SDFH flops of the netlist.
     - no mismatch
   * - reset_check
     - reset_check.py, reset_check_tb.sv
     - Four-state Icarus simulation of the RTL with the macro models. Both resets are asserted, released, and followed by one AHB read of the identification register. The control outputs are sampled at every falling edge of their clock from the fourth rising edge after the reset falls: ``bundle_ready``, ``vec_valid``, ``vec_release``, ``lmem_req_valid``, ``lmem_req_write`` and ``scan_out`` on ``core_clk``, ``ahb_hreadyout`` and ``ahb_hresp`` on ``hclk``.
     - no X or Z
   * - slvt_share
     - slvt_share.py
     - Instances whose master ends in ``_SL`` over all standard cells, fill, decap and tap cells excluded. The share of cell area is reported as well.
     - at most 28%
   * - hold_buffer_share
     - hold_buffer_share.py
     - Area of the buffers of hold repair (instances named ``hold<N>`` by the resizer) over the standard-cell area.
     - under 8% (``--hold-limit``)
   * - utilization
     - utilization.py
     - Standard-cell area with tap cells, plus macro area, over the core area. Fill and decap cells are excluded, and every instance must be placed.
     - 75%, the placed bound of scripts/check_floorplan.py
   * - clock_tree_slow, clock_tree_fast
     - clock_tree.tcl
     - Latest and mean clock arrival at the register clock pins of ``core_clk`` and of ``hclk``, and the skew between the latest and the earliest of them, under constraints/func.sdc with propagated clocks. Macro clock pins are left out, because they are clocked early by design, and so are clock gates.
     - 300 ps insertion, 30 ps skew
   * - spare_check
     - spare_check.py
     - Every spare cell of the placement step's manifest (reports/spares.tsv) with its master, place, orientation and fixed status; every input of an unused spare on a tie net of its own island (a tie net is the output net of one of the manifest's unused tie-lows, not any net named ``spare_*``), every output open, no other pin and no spare of another island on a tie net, no other net with the spare prefix, and no spare that the manifest lacks. ``--used FILE`` names the spares that a metal-only change joined to logic, which must still keep master and place.
     - all in place
   * - credit_path
     - credit_path.tcl
     - The longest path from ``vec_credit`` to a register at the slow corner, from the end of the port's input delay to the register's data pin, over every register that the port reaches, under the revision's constraints with the propagated tree.
     - 450 ps, the plan's budget
   * - eco_figures_fast
     - eco_figures.tcl
     - Endpoints with less than 5 ps of hold slack at the fast corner, which size the B0 hold repair. Each revision is timed with its own constraints: B0 and B1 add constraints/b0.sdc (``--sdc-extra``).
     - none, reported
   * - eco_figures_slow
     - eco_figures.tcl
     - Data nets (nets with no pin in the clock network) whose slowest pin has a transition over 110 ps at the slow corner, which size the B0 transition repair.
     - none, reported

The timing scripts read the kit's Liberty for the corner (LVT, RVT and SLVT,
with the macros), the database, and constraints/func.sdc with
``::clock_tree_built`` set. The flow's SPEF is read where it exists. A
detailed-routed database without one is extracted with the kit's RC rules,
and a placed database is estimated from placement with the clock nets on M5,
as the flow does.

The netlist is simulated without SDF, so every cell switches in zero time.
A flop would then race a flop that sits more buffers down the clock tree,
so scan_shift.py gives the SDFH, DFFHQN, DFFASRHQN and ICG cells models of its own with
a clock-to-output delay of 10 ps. The combinational models are the kit's RVT
models, renamed for LVT and SLVT. Icarus does not accept an unpacked array as a
function port, so reset_check.py packs the two such ports of
``vector_operand`` (rtl/scp_core.sv) in a copy of the RTL and concatenates the
arrays at its calls. reset_check_tb.sv contains a behavioral model of
ICGx1_ASAP7_75t_R.

Self-test
~~~~~~~~~

scripts/own_checks_selftest.sh feeds every check a bad input and passes only
when each of them fails. It takes the same ``--db``, ``--netlist`` and
``--chains`` options.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - case
     - bad input
     - result
   * - scan_broken_chain
     - the SI pin of the flop after the middle of chain 3 rewired to the scan input of the middle flop, in a copy of the netlist, so that one flop is bypassed
     - FAIL, 52 of 97 bits of chain 3 wrong
   * - scan_missing_netlist
     - a netlist path that does not exist
     - FAIL, file missing
   * - reset_forced_x
     - ``ahb_hresp`` forced to X for two ``hclk`` cycles after the identification read
     - FAIL, 2 unknown samples
   * - reset_unreset_flop
     - the reset of ``vec_valid`` removed in a copy of rtl/scp_vector_out.sv
     - FAIL, 19 unknown samples from 4.44 ns on
   * - slvt_limit_zero, hold_buffer_limit_zero
     - limit 0
     - FAIL
   * - utilization_limit_low
     - limit 10%
     - FAIL
   * - clock_tree_limits_zero
     - insertion and skew limits of 0 ps
     - FAIL
   * - clock_tree_missing_spef
     - a SPEF path that does not exist
     - FAIL, file missing
   * - credit_path_budget_low
     - budget 100 ps
     - FAIL
   * - credit_path_no_budget
     - a budget that is not a number
     - FAIL
   * - slvt_truncated_db, hold_buffer_truncated_db, utilization_truncated_db, eco_figures_truncated_db
     - the first 200 kB of the database
     - OpenROAD aborts, no verdict, counted as FAIL
   * - spare_check_moved, eco_count_spare_moved
     - the first logic spare of the manifest moved one site east
     - FAIL, 1 fault (its place); eco_count: spares moved 1
   * - spare_check_joined
     - an input of that spare moved to a logic net
     - FAIL, 1 fault (not on a tie net of its island)
   * - spare_check_crossed
     - an input of that spare moved to a tie net of another island
     - FAIL, 2 faults (a load of another island on the tie net, the input not on its own island's); the check of release 1.1 (tag v1.1) passed it, since it took every ``spare_*`` net for a tie net
   * - spare_check_unlisted
     - one logic spare's row dropped from the manifest
     - FAIL, 5 faults (the unlisted spare, and its four input pins on its island's tie net as a cell outside the manifest)
   * - spare_check_truncated_db
     - the first 200 kB of the database
     - OpenROAD aborts, no verdict, counted as FAIL

Figures on the placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final database did not exist when the checks were first run. They ran on
the placed database 3_place.odb, with its netlist written by ``write_verilog``
and the chain record of the same run, and the self-test ran on the same
inputs with every case seen to fail. The clock tree was not yet built, so the
timing scripts saw unbuffered clock nets on a placement estimate, and their
insertion, skew and hold figures say nothing about the tree.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - check
     - figure on 3_place.odb
     - verdict
   * - scan_shift
     - 8,305 flops in 16 chains of 107 to 547 flops, 97 to 537 bits checked a chain, no mismatch (77 s)
     - PASS
   * - reset_check
     - no unknown in 135 ``core_clk`` and 58 ``hclk`` samples, identification read 0x5343_0103 with OKAY (RTL of the working tree)
     - PASS
   * - slvt_share
     - 3,390 of 62,134 cells (5.46%), 4.84% of cell area
     - PASS
   * - hold_buffer_share
     - no hold buffers before the clock tree
     - PASS
   * - utilization
     - 8,441.3 um2 of cells and 4,340.5 um2 of macros in 21,391.5 um2 of core (59.75%)
     - PASS
   * - clock_tree_slow
     - ``core_clk`` 8,947 ps latest and 6,628 ps mean, skew 6,231 ps; ``hclk`` 137 ps, 126 ps and 26 ps, before the tree
     - FAIL
   * - clock_tree_fast
     - ``core_clk`` 5,802 ps latest and 4,196 ps mean, skew 5,073 ps; ``hclk`` 74 ps, 63 ps and 27 ps, before the tree
     - FAIL
   * - eco_figures_slow
     - 18 of 62,932 data nets over 110 ps, worst 147.9 ps
     - reported
   * - eco_figures_fast
     - 16,994 endpoints under 5 ps of hold slack, before the tree
     - reported

Not run
-------

The following checks of the verification have not been run:

* the testbench on the synthesized or routed netlist (gate-level simulation),
* the scan shift simulation on the final netlist (6_final.v). It has run on
  the placed netlist only (Own checks),
* the own checks on a database with a clock tree or routing,
* the Murphi models in CI (they are run by ``make model`` only),
* the other groups of ``signoff run``, among them equivalence and clock-domain
  crossings. Only the early checks on the placed database have been run
  (runs/place-01.rst, runs/place-02.rst).
