Store-ordering protocol models
==============================

The store buffer, the cache refill and the ordering unit are checked in two Murphi models, run with rumur. The message model (``model/murphi/message.m``) treats each unit as a process that exchanges requests, refill beats and acknowledges, and it checks the protocol rules of the plan (section Scalar memory path) without timing. The cycle model (``model/murphi/pipeline.m``) steps the EX, MEM and WB stages clock by clock around the single-port data macros and checks the stalls, holds and bypasses of the plan (sections Pipeline, Hazards and bypasses, Scalar memory path). The decisions below were made where the plan is silent. They are part of the specification, and the load/store RTL must implement them.

``make -C model/murphi`` generates, compiles (``cc -O2 -mcx16``) and runs every configuration on four threads, prints the verdict and state count of each, and fails on an error, a compile failure or a run over 300 s. ``make -C model/murphi faults`` builds each planted fault from the same sources and fails unless every fault gives a counterexample.

Message model
-------------

Contents
~~~~~~~~

The model holds a two-way cache of one set, three lines that map to that set, a two-entry store buffer, local memory with a two-entry request queue served in order, a refill of two beats with no ready, and the ordering unit with its entered and committed store counts, a vector path of one output register and a two-entry address queue. Bundles are issued atomically in program order: a load, a store (optionally with a vector instruction in the same bundle) or a vector instruction alone. Every transfer between units is a rule, so every interleaving of requests, beats and acknowledges is explored. The victim way is chosen freely, which covers LRU.

Store counts wrap at 8 and the distance bound is 2, the plan's 2^14 of 2^16 scaled by the same quarter. A word has two byte lanes and a line two words, one per beat, so a byte store, a word load over it and a two-beat refill can all meet.

Only line 0, word 0 carries data (one bit per lane). Stores to other addresses write zero and go through the same buffer, requests and acknowledges. Because no rule looks at data values, one watched word stands for every word.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - check
   * - data
     - Every valid way equals local memory with the buffered stores to it applied in order (invariant). A load hit, and a refill beat carrying a missing load's word, return the value of the latest store in program order (assertion).
   * - data
     - A line is held in at most one way, and the way being refilled is invalid.
   * - order
     - A release token is raised only when every store ahead of its vector load is committed (assertion on a ghost count per entry). Tokens leave the address-queue head only, one per rule.
   * - order
     - For every vector load held, the modular compare says "reached" exactly when all its stores are committed (invariant). This catches the wrap hang of the design review's R4 as a safety failure.
   * - order
     - Committed trails entered by exactly the store-buffer occupancy. Stores leave the buffer in order.
   * - protocol
     - A refill beat without an outstanding request and an acknowledge without a sent store are errors.
   * - deadlock
     - rumur's stuttering deadlock detection (a state whose every enabled rule returns to itself).

Size and configurations
~~~~~~~~~~~~~~~~~~~~~~~

The full product of the cache and the vector path did not finish in 300 s (more than 45 million states). The model is therefore run in two configurations made from the same source by the Makefile:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - time
     - verdict
   * - message_data
     - three lines, two ways, vector path off
     - 1,431,936
     - 13 s
     - pass
   * - message_order
     - two lines, one way, vector path on
     - 6,263,808
     - 47 s
     - pass

The figures are from ``make -C model/murphi all faults`` with rumur 2025.02.02 (log ``build/murphi/make.log``). The vector path meets the cache only through the store count and the acknowledges, so the order configuration keeps every store, refill and acknowledge interleaving but fewer lines.

Left out
~~~~~~~~

FENCE and the cache-invalidate instruction (rule 5), credits (the send rule fires freely, which covers starvation), more than one outstanding miss, and liveness beyond the deadlock check. A liveness property (every request completes) was tried and made the run five times slower.

Cycle model
-----------

Contents
~~~~~~~~

The model holds EX, MEM and WB, the one-entry write register, one cache way with two sets, the low and high data macros of that way with one row per set and beat, the tag port, a one-entry store buffer, the one-entry scoreboard, a two-beat refill and two contexts with one register each. Every rule is one clock cycle. Its inputs are the bundle leaving DE (or a bubble), whether a refill beat arrives and whether the oldest store is acknowledged.

Lines 0 and 1 share set 0, and line 2 sits alone in set 1. Line 0 offers three positions: the two words of the beat-0 low row and a word of the beat-1 low row. Lines 1 and 2 offer one. A refill beat writes both halves of its row. The decode check is modelled as a filter on the bundle leaving DE, using the scoreboard of that cycle.

The store in EX has its operand selects (register, MEM or WB) and its operand register in the model state, as the RTL registers them. They are loaded as the store leaves DE. The selects are made against the bundles that will be in MEM and WB in the next cycle, and the register read takes the WB result or the refill write of that cycle. While the store is held in EX, its selects are made again every cycle against the next places of its producers, and the multiplexer output is loaded back into the operand register. A refill write is compared in EX in its own cycle and replaces the operand register, and the multiplexer is AND-OR, so a refill that met a MEM or WB select would be ORed into the operand. A load in MEM holds its address there and a missing load writes nothing, so a store that selects either gets the wrong value.

.. list-table::
   :header-rows: 1

   * - instruction
     - meaning
   * - 0
     - bubble
   * - 1 to 5
     - load in context 0 from slot 0 to 4
   * - 6, 7
     - load in context 1 from slot 0, slot 4
   * - 8 to 12
     - store from context 0 to slot 0 to 4
   * - 13, 14
     - add_immediate of 1 in context 0, context 1

Slots 0 to 2 are line 0 positions 0 to 2, slot 3 is line 1 and slot 4 is line 2. Only line 0 position 0 carries data, as in the message model. Each macro row also records the line that owns it, so a write of one line's row into another line's row is seen even where no watched data moves.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - check
   * - ownership
     - Each data macro port has at most one user per cycle among refill beat, write-register drain, WB store-hit write, a MEM re-read and the EX-to-MEM read.
   * - data
     - Every valid line's rows (with the WB row and the write register overlaid) are owned by that line and equal local memory with the buffered store applied. Loads read a row of their own line and return the latest store. Refill results return the latest store. Store data equals the program-order register value.
   * - order
     - Every register with no write in flight and no pending refill equals its program-order value. With the pipeline and store buffer empty, local memory equals program-order memory.
   * - operand
     - In every state, the operand of a store in EX (the multiplexer output from its registered selects) equals the program-order value of its register, unless a load of its context is in MEM or a refill for its context is pending (invariant). Both of those hold the store in EX.
   * - deadlock
     - rumur's stuttering deadlock detection.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - verdict
   * - pipeline
     - 1,226,684
     - 51,817,560
     - 260 s
     - pass

The figures are from the model run of this change, with the four rumur threads on two cores (*Schwerin-SCP verification*, section Cycle model of the operand selects).

The first versions with two registers per context, four positions and stores from both contexts ran past 300 s and were cut to this size. One way is enough for every collision of a write with a read on one macro. With two ways a load or store reads both ways' half macros, so a write to either way holds it, which only adds stalls.

Left out
~~~~~~~~

The second way, byte lanes, the multiplier, the divider, vector operands, the output queues, store-count tags, stores from context 1, a second register per context, and the one-cycle cost of the intake. Loads use x0 as base and ``add_immediate`` writes a constant, so the store data is the only operand that goes through the selects. Address bypasses, chains of forwarded ALU results and faulting producers are not modelled.

Decisions
---------

These choices were needed to write the models. Both models pass with them.

.. list-table::
   :header-rows: 1

   * - id
     - decision
     - reason
   * - M1
     - A store to the missing line waits from the cycle the miss is found in MEM, not from the cycle the refill request is sent.
     - The request can wait for rule 2. A younger store reaching local memory first would be seen by the older load.
   * - M2
     - A load that misses is a miss even when the store buffer could supply all its bytes. Its request waits for rule 2.
     - Keeps one path for misses. The RTL serves such a load from the youngest store-buffer entry that holds all its bytes and sends no refill (*Schwerin-SCP plan*, section Protocol decisions, M2), which changes no cache or buffer state.
   * - M3
     - A new miss is taken only when the refill is idle (last beat written). A load that misses earlier stays in MEM, holds EX and repeats its tag and data read once the refill is finished.
     - One refill engine, and the finished refill may have brought the line.
   * - M4
     - The missing load's register is written in the cycle of the beat that carries its word. The scoreboard clears in that cycle, and a bundle held in EX takes the value in place of its operand register in the same cycle.
     - The plan's bypass on refill write.
   * - M5
     - A bundle in EX that reads or writes the destination of a load in MEM of the same context is held for one cycle, which extends the load-use cycle to overwrites.
     - Counterexample CE1. The EX scoreboard check alone misses distance 1.
   * - M6
     - A refill request also waits while a store to the victim's set is in MEM with its row, in WB with a row write, or in the write register.
     - Counterexample CE2. Clearing the victim's valid bit does not stop a store hit already past its tag compare.
   * - M7
     - The write register drains at the first cycle without a refill beat, ahead of a WB store-hit write. A WB write that meets a beat or the draining write register is loaded into the write register, which can load in the cycle it drains. If it is full and cannot drain, WB stalls.
     - The plan gives no order between the two writers.
   * - M8
     - An access held in MEM keeps its row and takes the WB and write-register bypass in every cycle it waits. An access that waits for a refill (a second miss, a store to the refilling line) drops its row and reads again once the refill is finished.
     - A write to its row can complete while it waits.
   * - M9
     - The tag and valid bit are written at the edge of the last beat. That edge holds every MEM access, because every access reads the tag macro. The refill keeps the tag row read by the missing load and writes it back with the victim's tag replaced, because the tag macro has no write mask.
     - Single-port tag macro holding both ways.
   * - M10
     - Store data is taken through the EX operand multiplexer with selects made in DE, and the load-use cycle applies to it.
     - Same rule as any source operand.
   * - M11
     - Every vector-instruction entry carries the entered store count, not only vector loads, and the distance bound compares with the oldest entry held (address-queue head, else output register, else vector-queue head).
     - A vector load behind a non-load head would otherwise be outside the bound.
   * - M12
     - A tag is reached when (committed minus tag) modulo 2^16 is below 2^15. The compare is exact while entered minus tag stays at most 2^14 and the store buffer holds fewer than 2^14 stores.
     - The scaled model checks the same margins (modulus 8, bound 2, buffer 2).
   * - M13
     - The order between a refill request and a store-buffer request on the local-memory port is free. The victim way is free.
     - Both orders pass in the model.

Rule 1's wait for a partly overlapping store is not needed for data in the message model: a line in the cache already holds every buffered store to it, and a miss waits for rule 2. Setting ``PARTIAL_LOAD_WAITS`` to false still passes (1,474,496 states). The rule stays, because it is cheap and the testbench checks it (``miss_partial_overlap``).

Counterexamples
---------------

CE1 and CE2 were found while the models were developed and led to decisions M5 and M6. The others come from the planted faults of ``make -C model/murphi faults``, each made by setting one of the model's rule constants to false. Every one also stands as a directed test in ``tests/cases``.

The cycle-model rows (CE1, CE2 and CE7 to CE13) are from the model run of this change, and the message-model rows from the earlier run. The state count at a counterexample, and for some faults the check that fails first, change from run to run, because the four threads search in parallel.

.. list-table::
   :header-rows: 1

   * - id
     - fault
     - check that fails
     - states
     - test
   * - CE1
     - no load-overwrite hold (``LOAD_OVERWRITE_HOLD``)
     - register file follows program order
     - 16,688
     - miss_overwrite_d1
   * - CE2
     - no wait for a victim store write (``REFILL_WAITS_FOR_VICTIM_WRITE``)
     - valid line equals local memory
     - 658,346
     - collision_refill_victim
   * - CE3
     - no refill wait for the store buffer (rule 2), message model
     - load returns the latest store
     - 743
     - miss_store_buffer_line
   * - CE4
     - stores to the refilling line do not wait (rule 3)
     - valid line equals local memory
     - 3,336
     - collision_refill_victim
   * - CE5
     - victim stays valid until the last beat
     - valid line equals local memory
     - 45,263
     - collision_refill_victim
   * - CE6
     - no distance bound (R4)
     - store-count compare is exact
     - 371,716
     - none (bench run)
   * - CE7
     - no scoreboard check in EX (R1)
     - store data
     - 11,062
     - miss_use_d1, miss_use_d2
   * - CE8
     - a macro write does not hold MEM accesses
     - two users of one macro port
     - 92
     - collision_store_row
   * - CE9
     - no write register
     - two users of one macro port
     - 49,302
     - collision_refill_write_register
   * - CE10
     - no merged-row bypass from WB (R2)
     - valid line equals local memory
     - 108,300
     - collision_store_row
   * - CE11
     - no refill wait for the store buffer (rule 2), cycle model
     - refill returns the latest store
     - 335,816
     - miss_store_buffer_line
   * - CE12
     - the selects of a store held in EX are not made again (``HELD_SELECTS_REMADE``)
     - ex operand is the latest register value (read of an undefined value)
     - 3,748
     - bypass_refill_beat
   * - CE13
     - the multiplexer output is not loaded back while the store is held (``HELD_OPERAND_LOADED_BACK``)
     - ex operand is the latest register value
     - 16,651
     - review_hold_behind_miss

Traces
~~~~~~

CE1. Cycle 1: ``lw`` in context 0 enters EX. Cycle 2: it is in MEM and misses, while ``addi`` to the same register is in EX, and the scoreboard is not yet set, so ``addi`` passes. Cycles 3 to 4: ``addi`` writes 1 in WB. Cycles 5 to 6: the beats arrive and the refill writes the load's older value over it.

CE2. A load of line 1 misses and is refilled. A store to line 0 misses and is buffered, then a load of line 0 in context 1 misses. A store hit to line 1 follows it and reads its row. The store buffer drains, so the refill of line 0 is requested with line 1 as victim while the store hit is in MEM. Its row write in WB meets beat 0 and goes to the write register, which drains after the beat and writes line 1's row into line 0.

CE3. Byte stores set lane 0 to 1 and lane 1 to 0 of word 0. A load of lane 0 misses. The refill request is sent while both stores are still buffered, local memory serves it first, and the beat returns lane 0 as 0.

CE4. A load of line 0 misses and the request is sent. A store to line 0 enters the buffer (a miss, so the cache is not written). The refill returns the old line and makes it valid without the buffered store.

CE5. Line 0 is cached in way 0. A load of line 2 misses, and its request chooses way 0 but leaves it valid. A store to line 0 still hits way 0. Beat 0 then writes line 2's word into way 0, which is still valid for line 0, so a load of line 0 would return line 2's bytes.

CE6. A non-load and then a vector load wait at the output. With no bound, four more stores are entered and committed. The committed count is then 4 past the load's tag, which the compare modulo 8 reads as "not reached", so the token never comes.

CE7. ``lw`` waits in MEM for a refill while ``sw`` of the same register enters EX with the MEM select. The load misses and leaves MEM, and ``sw``, held for the load-use rule, loads back the multiplexer output, which is the load's address. The scoreboard is then set but not checked in EX, so ``sw`` leaves EX with that value and stores it.

CE8. A load of line 0 misses and its request is sent. A load in context 1 launches its read into MEM in the cycle of the first refill beat, on the macro that the beat writes.

CE9. After line 0 is refilled, a load of line 2 in context 1 misses. A store hit to line 0 reaches WB in the cycle of the first beat of line 2's refill. Without the write register both write the low macro in that cycle.

CE10. Line 0 is refilled. A store to word 0 of a row hits and is followed at once by a store to word 1 of the same row. The second store read the row before the first wrote it, and without the bypass it writes back the old word 0.

CE11. As CE3, on the cycle model: a store to the watched word misses and is buffered, a load of that word misses, and the refill is requested and answered before the acknowledge, so the beat returns the old value.

CE12. ``lw`` in context 0 misses, and ``addi`` of the same register leaves EX in the cycle of the beat that carries the load's word. ``sw`` of that register enters EX behind it with the MEM select. The second beat holds ``sw`` in EX while ``addi`` moves on to WB, and the kept select names the empty MEM stage.

CE13. As CE12, but ``sw`` enters EX one cycle later, with the WB select on ``addi`` and the refilled value 0 in its operand register. The second beat holds ``sw`` while ``addi`` writes 1 to the register file. The remade select names the operand register, which still holds 0.
