Schwerin-SCP design review
==========================

The table keeps the faults found in the plan before any design work. Each is
shown by a concrete failing case, and the plan was fixed as the table states,
except where a finding was not adopted. Every serious finding is given a test
or run that exercises it. Where that test or run does not exist yet, the table
says it is planned.

The testbench runs are selected with ``+test=NAME``, and the case files are in
tests/cases/. Both are described in *Schwerin-SCP verification*. Every bench
run named below passed in the function run of commit 0e69968 and in the full
sign-off run of route-06. The Murphi
models are in model/murphi/ and are run by ``make model``, outside CI. Their
results are given in *Store-ordering protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A load miss is known late in MEM, after the bundles behind it have passed the scoreboard check in DE. ``lw x5`` (miss) followed one or two bundles later by ``sw x5`` stores the invalid load result taken from the bypass. ``lw x5`` (miss) followed by ``addi x5, x0, 1`` leaves x5 overwritten by the later refill.
     - serious
     - The registered scoreboard is checked in EX as well as in DE. A bundle that reads or writes the pending register is held in EX and takes the refilled value through the bypass. The result of a missing load is never forwarded. The one-cycle load-use hold in DE also takes a bundle that only writes the load's destination, which covers distance 1.
     - The cycle model model/murphi/pipeline.m passes, and fails without the EX check or the overwrite hold. The directed run: miss_use_d1, miss_use_d2, miss_use_d3, miss_overwrite_d1, miss_overwrite_d2, miss_overwrite_d3 and miss_across_contexts, and its miss_hazards section, which repeats use by an ALU instruction, a store and a vector operand, and overwrite, at distances 1 to 3 in one context and across contexts.
   * - R2
     - The data macros have one port and no write mask, so a store hit reads, merges and writes the row. A store to offset 0 followed by a store to offset 4 of the same row makes the second store read the row while the first writes it, and write back the stale low half, so the first store is lost in the cache.
     - serious
     - A store reads its half macro in MEM. A macro write holds any MEM access to that macro. An access to the row that WB is writing takes the merged row from WB (plan, rule 4).
     - The directed run: collision_store_row and the store_rows section (two to four stores of mixed size to one row, then loads). The runs ``random`` (seeds 1 and 2) and ``storm``, whose loads and stores are compared with the reference model.
   * - R3
     - ``lmem_rsp`` has no ready, so refill beats cannot wait. A store hit or load on the same macro in a beat's cycle has no rule. The victim line stays valid between beats, so a load to the old line returns the new line's bytes and a store to it merges into the new line.
     - serious
     - Beats and the tag write take priority. The victim's valid bit is cleared when the request is sent, and the tag and valid bit are written after the last beat. A displaced store-hit write waits in a one-entry write register that loads also read (plan, rules 2 to 4).
     - The message model model/murphi/message.m and the cycle model pipeline.m pass. The directed run: collision_refill_victim, collision_refill_write_register and the victim_refills and beat_collisions sections. The ``storm`` run.
   * - R4
     - The 16-bit store-count compare wraps. A vector load waits for credits while the scalar side commits 32,768 stores from bundles without a vector instruction. At the address-queue head the modular compare then reads "not reached", the token never comes and the block hangs.
     - serious
     - A store is held in MEM while the entered count is 2^14 ahead of the oldest tag still held, which keeps the compare exact (plan, section Ordering unit).
     - The ``starve`` run commits 38,770 stores, most of them while the credits are held and vector loads wait. The intake must stall exactly at the bound, and every token must come. Every run checks the bound in every cycle. model/murphi/message.m checks it with the counts scaled down.
   * - R5
     - After a short ``hresetn`` pulse the AHB side can sample the previous transfer's acknowledge and complete the first new transfer with stale read data before the core performs it. A holding register with a reset can hand the core a half-reset address.
     - serious
     - After an ``hclk`` reset a request is raised only once the synchronized acknowledge is seen low. The address, data and direction holding registers have no reset.
     - The ``ahb_reset`` run: 48 ``hresetn`` pulses of 1, 2 or 5 cycles (half of them one cycle) fall 0 to 15 cycles into a CONTROL write or an ID read, and a write or read follows in the first cycle after each reset. In the function run of commit e96f13d, 12 pulses cut a transfer in its wait states.
   * - R6
     - Five or six contexts break the 2-bit context field. A wider field would take bundle bit 2, which the stated format gives to the PC, so a front end built to that format sends a bundle whose PC has bit 2 set and the block executes it in context 4 or above. A bundle naming a missing context has no fault record to go into.
     - serious
     - ``NUM_CONTEXTS`` is 3 or 4, and the block is built with 3. Five or six would need a changed bundle format agreed with the vector core. A block-level fault record takes the bundles that name a missing context.
     - The first synthesis set ``NUM_CONTEXTS`` to 3 (runs/place-01.rst, runs/place-02.rst). The ``faults`` run: fault_causes and the missing-context section send bundles naming context 3, in normal and in debug mode, and read the block fault record and the window of context 3.
   * - R7
     - The east end does not fit. Three queue macros stacked are 96 um in the 57.5 um upper half of a 115 um core, and the address-queue pair adds 28 um more in the same strip.
     - serious
     - The queue column runs from the north edge down to y = 21, the address-queue pair sits at x = 128 to 151 and y = 8 to 36, and the output stage takes a 10 um strip at the east edge (plan, section Floorplan).
     - The flow through global placement in CI, whose checks (flow/checks.tcl) require every macro placed, fixed, inside the core and apart, and the floorplan check scripts/check_floorplan.py in CI. Both passed in place-01 and place-02.
   * - R8
     - With the A0 limits locked in one file, the B0 targets cannot be stated. A B0 configuration that includes them and sets a 110 ps transition fails with "already set", and a later clock entry never binds.
     - serious
     - The limits are split into signoff/scp.limits.toml (shared), signoff/scp_a0.limits.toml (A0 uncertainty and transition) and, for B0, signoff/scp_b0.limits.toml.
     - ``signoff validate`` passes on signoff/scp.toml, and the lock check passed in the function run of commit e96f13d. signoff/scp_b0.toml, signoff/scp_b0.limits.toml and the B0 run are planned.
   * - R9
     - The setting ``cells = 100000`` lets synthesis reach 150,000 logic cells, three times the planned 50,000, because the size check accepts 1.5 times the setting.
     - serious, not adopted
     - The setting is a ceiling at twice the level's estimate, because synthesis settings alone move the count by half. The design's size is steered by ``NUM_CONTEXTS`` and reported against 50,000 from the first synthesis.
     - The cell count of every synthesis is recorded in runs/ (60,991 at four contexts in place-01, 53,049 at three in place-02).
   * - R10
     - B0 may add only 3% of cells (about 1,500), but A0's hold repair leaves many endpoints at 0 to 5 ps of slack, which fail again at 10 ps of uncertainty, and the transition fixes come on top.
     - serious
     - A0's hold repair keeps a flow margin over the SDC's uncertainty. A0's run record counts the endpoints under 5 ps of hold slack and the nets over 110 ps, which size the ECO. The ECO fixes transitions mostly by resizing.
     - The count in A0's run record in runs/ (planned, no routed run yet). The added and moved cell counts of the B0 run (planned).
   * - R11
     - With synchronous resets behind a two-stage synchronizer, the outputs keep running for two to three cycles after ``core_rst_n`` falls, against "low during reset".
     - minor
     - The reset window is stated: in reset within three cycles of the fall, out two cycles after the rise, with ``core_clk`` running for at least three cycles.
     - The ``core_reset`` run: 15 core resets of 8 to 64 cycles in mid-traffic. The bench requires the four outputs low from the third rising edge after the fall until the reset ends, and starts a bundle and an AHB access in the first cycle after it.
   * - R12
     - Early macro clocks put a macro 40 to 60 ps off the mean arrival if it sits on a port path, against the 30 ps rule for port registers.
     - minor
     - Every input is registered in flops before a macro pin, and no macro output drives a port.
     - The clocks check of ``signoff run`` on the routed block (planned, the clock tree has not been built).
   * - R13
     - The outline arithmetic gave 51%, not 54%. The core of 184 x 115 um (21,160 um2) holds 10,841 um2 of cells and macros at the first estimate.
     - minor
     - A core of about 20,100 um2, 179 x 112 um (54.1%), at the first estimate. The outline is fixed at RTL freeze from the synthesized area.
     - The floorplan generator sizes the core from the synthesized area in every flow run, and the floorplan check in CI holds it to 54% and the placed utilization to 75% (place-02: 181.87 x 113.40 um, 60.3% placed). The outline fixed at RTL freeze is planned.

Protocol model findings
-----------------------

The Murphi models check ownership, data, order and deadlock of the store
ordering protocol at the smallest size at which requests collide. Two
counterexamples were faults of the design. Both were found in the cycle model,
closed by a rule that is now part of the plan, and turned into directed cases.
The faults planted to show that each check can fail are listed in
*Store-ordering protocol models*, section Counterexamples.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - model
     - counterexample
     - fix
     - directed test
   * - CE1
     - pipeline.m
     - ``lw x5`` misses in MEM while ``addi x5`` of the same context is in EX. The scoreboard is not yet set, so ``addi`` passes and writes x5, and the refill then writes the load's older value over it.
     - Decision M5. A bundle in EX that reads or writes the destination of a load in MEM of the same context is held for one cycle.
     - miss_overwrite_d1, and the overwrite cases of the miss_hazards section
   * - CE2
     - pipeline.m
     - A refill is requested with line 1 as victim while a store hit to line 1 is in MEM. Its row write meets beat 0 in WB and goes to the write register, which drains after the beat and writes line 1's row into the refilled line 0.
     - Decision M6. A refill request also waits while a store to the victim's set is in MEM with its row, in WB with a row write, or in the write register.
     - collision_refill_victim, and the victim_refills and beat_collisions sections

Second review of the plan
-------------------------

A second review of the plan worked five more cases through it. Four held and
are listed below. The fifth, an ``addi x5`` directly behind a missing
``lw x5`` of the same context, is counterexample CE1. Decision M5 already
holds the ``addi`` in EX, and miss_overwrite_d1 covers it with the load
missing. Three of the four were already met by the RTL, and the plan now
states their rules. The case files are in the directed run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S1
     - Line L is not cached and a store to L+0 is still buffered, so the refill for ``lw x5, L+4`` waits. If a store to a refilling line were held only once the request is sent, ``sw x6, L+4`` in the next bundle would enter the store buffer, the refill would wait for it too, and x5 would read the new value instead of the old.
     - serious
     - Plan rule 3: a store to the line of a pending refill is held in MEM from the cycle after the miss is found, also while the request waits, until the line is written. The RTL already compared with the refill line from the cycle after the missing load leaves MEM.
     - review_store_behind_waiting_refill
   * - S2
     - Way 0 holds V, the victim for L. A buffered store to L keeps the refill request waiting, and a load of L whose result is a vector operand holds WB. A store to V behind it hits way 0 and waits in MEM. Keeping that hit, it would write V's merged row into L after the refill, and later loads of L would return V's data.
     - serious
     - Decision M8: any load or store held in MEM during a refill repeats its tag and data reads after the refill's tag write before it advances. The RTL needed no change, because a held access reads again every other cycle (the macro output is valid for one cycle only) and the tag write blocks the read in its cycle.
     - review_store_held_across_refill
   * - S3
     - An AHB write has its request high when the core domain enters a three-cycle reset. The slave sees the reset late, answers ERROR and drops the request, but the core side, already out of reset, sees the synchronized request high and performs the write, so a HALT or ``CREDIT_INIT`` write changes the freshly reset block.
     - serious
     - A transfer answered with ERROR has no effect. After a core reset the core side of the crossing takes no request until it has seen the request low, and refuses one found high before that. The crossing already worked this way.
     - The ``core_reset`` run, in which a HALT write and a ``CREDIT_INIT`` write each meet a core reset of three cycles at 48 fall times, from the address phase to past the response.
   * - S4
     - The vector engine has eight slots and five are occupied, so the credit count is 3. A write of ``CREDIT_INIT`` = 8 that reloads the count lets eight instructions go to three free slots. A count loaded only at reset never takes the written value, because the same reset restores the register.
     - serious
     - The credit count is a signed 9-bit value, set to ``CREDIT_INIT`` (8) by a core reset. A write moves it by the new value minus the old, so credits in flight stay counted, and a write, a send and a return in one cycle all apply. The output stage sends while the count is above 0, and CREDITS reads it sign-extended. An engine with fewer than 8 slots needs ``CREDIT_INIT`` written before the first vector instruction (*Schwerin-SCP integration notes*). The RTL reloaded the count and was changed.
     - review_credit_init_in_flight

Review of the execute-stage change
----------------------------------

The plan was changed to split the multiplier at its carry-save point and to
compute the bypass selects in DE, because both multiplier stages and the EX
bypass compare were the worst paths of the placed block (run place-06). The
change was reviewed before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R14
     - A three-stage multiplier that does its carry-propagate add in WB makes a vector operand taken from a product wait a second cycle in WB. Its vector instruction leaves six cycles after its bundle, not five, and a loop of such bundles across contexts enters one bundle every second cycle.
     - serious
     - Two stages, split at the carry-save point: radix-4 Booth rows and a 3:2 tree to two rows in EX, registered, then one 64-bit add and the high or low select in MEM. The product is complete at the end of MEM, as before.
     - mul_result_latency (five cycles, products with operands from the bypass too) and mul_result_rate (24 bundles across three contexts at one a cycle, checked by ``@rate``); placed timing of both stages in run place-08, where no multiplier register is among the 100 worst endpoints.
   * - R15
     - Selects made in DE go stale when EX is held and MEM and WB move on. ``addi x6`` (context 0), a hit ``lw`` (context 1) held in MEM by a refill beat, then ``add x7, x6, x6`` (context 0): the addi leaves WB while the add waits in EX with a WB select, and the add reads a bubble.
     - serious
     - While EX is held, the operand multiplexer's output is loaded back into the EX operand registers every cycle, and the held bundle's selects are made again each cycle against where the producers will be next. The refill-write compare stays in EX.
     - bypass_refill_beat, bypass_divider and bypass_wb_hold, each with the dependent bundle one to three places behind the producer.
   * - R16
     - A strap pitch of 12 um, given as the platform's, is not the installed platform's 5.4 um, and a pitch above about 7.8 um can leave an 8.36 um register-file macro without an M5 strap over its M4 pins.
     - serious
     - M5 and M6 straps stay at 5.4 um, and every macro has the macro grid's own M5 straps over its pins.
     - The grid check of every sign-off run, the unconnected-supply check of CI, and the static IR estimate of the placed block (scripts/ir_placed.sh).
   * - R17
     - HB1xp67 to HB4xp67 drive 127 to 137 ps into 5.8 fF at the slow corner. A hold buffer on such a net passes A0's 150 ps limit and fails B0's 110 ps, and no resize keeps its delay, so B0 would need a new cell for each.
     - minor
     - The hold cells are freed for hold repair only, and every repair round reports the hold cells whose output transition is over 110 ps.
     - The ``hold buffers:`` lines of the clock-tree and global-route logs, and the A0 run record's count of nets over 110 ps by driver.

Review of the RTL against the changed plan
------------------------------------------

The RTL of commit 0e69968 was read against the changed plan, and the bench
was run on copies with single terms of the bypass removed to find which test
catches each. No functional fault was found. Where the RTL differs from the
plan's words, the difference and its test are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - finding
     - severity
     - action
     - test or run
   * - F1
     - The selects are made from the registered destinations and also from the MEM and WB stalls (``mem_ready``, ``wb_ready``), so the select and EX operand registers end the cache-hit stall path. The split had not been placed.
     - serious
     - Placed timing of the changed RTL is measured before freeze.
     - Run place-08: placed WNS +10.0 ps at the slow corner; after global routing +0.7 ps (route-04).
   * - F2
     - No test held a bundle in EX by the miss scoreboard from its first EX cycle while its other operand's producer moves through MEM and WB. An RTL that skips the load-back during that hold passed every run.
     - minor
     - Directed case added.
     - review_hold_behind_miss
   * - F3
     - No test put a faulting jump directly ahead of a reader of its link register, and a faulting load ahead of a reader was reached only by one random seed.
     - minor
     - Directed case added.
     - review_faulting_producer
   * - F4
     - The load-back while a second miss holds MEM was reached only by random runs.
     - minor
     - Covered by the second half of the new case.
     - review_hold_behind_miss
   * - F5
     - The Murphi cycle model still takes store data through a bypass made in EX, so the new select and load-back scheme is not model-checked.
     - minor
     - The cycle model now holds the registered selects and the operand register of the store in EX. It makes them in DE, makes the selects again and loads the operand back while EX is held, and checks in every state that the operand equals the program-order value of the register. A planted fault for each half of the hold gives a counterexample.
     - The model run of this change (``make model``), where the cycle model passes with 1,226,684 states in 260 s on two cores, and counterexamples CE12 and CE13 of *Store-ordering protocol models*.
   * - F6
     - A missing load is kept out of the WB select both by the scoreboard and by a ``~mem_missed`` term, which is redundant.
     - note
     - Kept, since it adds no logic depth.
     - None needed.
   * - F7
     - The load-use hold is applied in EX, not in DE as the R1 row words it, and a second miss and a displaced store-hit write hold MEM rather than WB.
     - minor
     - The plan's stage table and hazard text were corrected.
     - *Schwerin-SCP plan*, pipeline section.

Review of the spare cells and revision B1
-----------------------------------------

Spare cells are placed in the base layers, so that later functional changes
can be made in metal alone. Revision B1 is the first such change. The cases
below concern the spares in the flow and the way B1 is built from the
released sources.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R18
     - Spare scan flops belong to no chain, and the flow stops on them. The scan order step counts every SDFH instance and stops when the chains hold fewer, and the floorplan check fails in the same way. The placement checks report the tied clock and data pins of the spare flops as unconstrained. A spare flop marked dont_touch stops the tree builder (ODB-0370).
     - serious
     - Every spare cell's name begins with ``spare_``. The spares are inserted after the placement checks, and every script that counts flops or cells counts them apart. They are placed fixed, and the spare flops are not marked dont_touch. The spare check (scripts/spare_check.py) and the ECO count find them unchanged at the final databases of A0 and B0.
     - Run spares-01: A0 and B0 rebuilt with the spares, SIGNOFF PASS for both, and the spare check passing at both final databases (1,496 of 1,496 unchanged). Run signoff-04 (release 1.1), one ``make signoff`` from an empty build: the same, with SIGNOFF PASS for A0, B0 and their release runs.
   * - R19
     - One set of vectors cannot serve both functions. The directed run writes CREDITS and the faults run writes FAULT_PC 1, and both expect OKAY. On B1's RTL the bench fails with an unexpected ERROR, and with vectors made for B1, A0 and B0 fail instead.
     - serious
     - The test and model changes are part of B1's patch and are applied to a copy together with the RTL. B1's design file names the patched bench and its runs. The design file of A0 and B0 stays as released.
     - The ``readonly`` run fails on B0's RTL and passes on B1's (run b1-function-01); the bench passed in A0's and B0's sign-off runs of spares-01 and in B1's of b1-02; in signoff-04 the bench passed in all six sign-off runs, B1's with the readonly run.
   * - R20
     - B1 cannot be selected by a top-level parameter. The design file has no parameter key, the bench may not override one, and the parameter would change the frozen RTL from which A0 and B0 are rebuilt.
     - serious
     - The RTL and test change is a patch in eco/ that make applies to a copy of the sources. B1's synthesis for equivalence and its design file read the copy.
     - B1's equivalence and rtl checks passed in run b1-02 against the patched copy's synthesis. Run signoff-04: ``make b1-synth b1`` from a clean checkout inside one ``make signoff``, and B1's equiv (224 outputs, 8,335 registers) and rtl checks passed.
   * - R21
     - The reroute recipe leaves out two steps that B0 needed. The non-default rules of the kept clock nets must be taken off around detailed_route, or 820 spacing violations remain (run route-11). The router can also stop with DRT-1231 on untouched nets until their wires are destroyed as well.
     - serious
     - B1 reuses B0's procedures that take the rules off and put them back. It destroys the wires of every net that the router names and reports those nets among the rerouted ones.
     - Run b1-02: the router ended at 0 violations (31, 4, 4, 0) with no DRT-1231 stop, and the routing group of B1's sign-off run passed; signoff-04 repeated it with the committed stage script (31, 4, 4, 0 in 22 min).
   * - R22
     - A write decode beside the core side's access_error taps access_address bits that also drive the register files' read index into EX. That is a full-cycle path in the congested centre, with only +3.8 ps of slack in B0, and B1 can neither resize a cell nor change its threshold voltage to win it back.
     - serious
     - The decode joins the AHB slave's address phase, beside its bad-transfer decode, on ``hclk`` paths that have 2.5 ns and the two-cycle ERROR states already. The spare grid places an island beside the slave.
     - Run b1-02: setup +8.1 ps and worst transition 109.9 ps at sign-off, and the 15 used spares 2.1 to 6.2 um from the join's driver; signoff-04 gave the same.
