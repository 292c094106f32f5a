Schwerin-SCP design review
==========================

The table keeps the faults found in the plan before any design work. Each is
shown by a concrete failing case, and the plan was fixed as the table states,
except where a finding was not adopted. Every serious finding is given a test
or run that exercises it. Where that test or run does not exist yet, the table
says it is planned.

The testbench runs are selected with ``+test=NAME``. The Murphi models are in
model/murphi/ and are run by ``make model``.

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
     - Murphi cycle model model/murphi/pipeline.m (planned). Directed cases in tests/cases/ for a miss then a use and a miss then an overwrite, at distances 1 to 3, in one context and across contexts (planned).
   * - R2
     - The data macros have one port and no write mask, so a store hit reads, merges and writes the row. A store to offset 0 followed by a store to offset 4 of the same row makes the second store read the row while the first writes it, and write back the stale low half, so the first store is lost in the cache.
     - serious
     - A store reads its half macro in MEM. A macro write holds any MEM access to that macro. An access to the row that WB is writing takes the merged row from WB (plan, rule 4).
     - Directed case in tests/cases/: back-to-back stores to one row, then loads (planned). ``+test=random`` and ``+test=miss_storm`` against the reference model (planned).
   * - R3
     - ``lmem_rsp`` has no ready, so refill beats cannot wait. A store hit or load on the same macro in a beat's cycle has no rule. The victim line stays valid between beats, so a load to the old line returns the new line's bytes and a store to it merges into the new line.
     - serious
     - Beats and the tag write take priority. The victim's valid bit is cleared when the request is sent, and the tag and valid bit are written after the last beat. A displaced store-hit write waits in a one-entry write register that loads also read (plan, rules 2 to 4).
     - Murphi message model model/murphi/message.m (cache, store buffer, refill, local memory). Directed case in tests/cases/: loads and stores to the victim line and to other lines during a refill (planned).
   * - R4
     - The 16-bit store-count compare wraps. A vector load waits for credits while the scalar side commits 32,768 stores from bundles without a vector instruction. At the address-queue head the modular compare then reads "not reached", the token never comes and the block hangs.
     - serious
     - A store is held in MEM while the entered count is 2^14 ahead of the oldest tag still held, which keeps the compare exact (plan, section Ordering unit).
     - ``+test=starve``: credit starvation with more than 2^15 committed stores while a vector load waits (planned). model/murphi/message.m checks the bound with the counts scaled down.
   * - R5
     - After a short ``hresetn`` pulse the AHB side can sample the previous transfer's acknowledge and complete the first new transfer with stale read data before the core performs it. A holding register with a reset can hand the core a half-reset address.
     - serious
     - After an ``hclk`` reset a request is raised only once the synchronized acknowledge is seen low. The address, data and direction holding registers have no reset.
     - ``+test=ahb_reset``: a one-cycle ``hresetn`` pulse in mid-transfer, with a read and a write in the first cycle after the reset (planned).
   * - R6
     - Five or six contexts break the 2-bit context field. A wider field would take bundle bit 2, which the stated format gives to the PC, so a front end built to that format sends a bundle whose PC has bit 2 set and the block executes it in context 4 or above. A bundle naming a missing context has no fault record to go into.
     - serious
     - ``NUM_CONTEXTS`` is 3 or 4. Five or six would need a changed bundle format agreed with the vector core. A block-level fault record takes the bundles that name a missing context.
     - The cell count at the first synthesis, in runs/, sets ``NUM_CONTEXTS`` (planned). ``+test=faults`` with a bundle naming context 3 at ``NUM_CONTEXTS`` = 3 (planned). At four contexts every context exists, so the block fault record cannot be reached and the test applies at three only.
   * - R7
     - The east end does not fit. Three queue macros stacked are 96 um in the 57.5 um upper half of a 115 um core, and the address-queue pair adds 28 um more in the same strip.
     - serious
     - The queue column runs from the north edge down to y = 21, the address-queue pair sits at x = 128 to 151 and y = 8 to 36, and the output stage takes a 10 um strip at the east edge (plan, section Floorplan).
     - The flow through global placement in CI (legal macros, no overlap), and the floorplan check script in CI (both planned).
   * - R8
     - With the A0 limits locked in one file, the B0 targets cannot be stated. A B0 configuration that includes them and sets a 110 ps transition fails with "already set", and a later clock entry never binds.
     - serious
     - The limits are split into signoff/scp.limits.toml (shared), signoff/scp_a0.limits.toml (A0 uncertainty and transition) and, for B0, signoff/scp_b0.limits.toml.
     - ``signoff validate`` on signoff/scp.toml (A0), and on signoff/scp_b0.toml once it exists (planned). The B0 run (planned).
   * - R9
     - The setting ``cells = 100000`` lets synthesis reach 150,000 logic cells, three times the planned 50,000, because the size check accepts 1.5 times the setting.
     - serious, not adopted
     - The setting is a ceiling at twice the level's estimate, because synthesis settings alone move the count by half. The design's size is steered by ``NUM_CONTEXTS`` and reported against 50,000 from the first synthesis.
     - The cell count of every synthesis, recorded in runs/ (planned).
   * - R10
     - B0 may add only 3% of cells (about 1,500), but A0's hold repair leaves many endpoints at 0 to 5 ps of slack, which fail again at 10 ps of uncertainty, and the transition fixes come on top.
     - serious
     - A0's hold repair keeps a flow margin over the SDC's uncertainty. A0's run record counts the endpoints under 5 ps of hold slack and the nets over 110 ps, which size the ECO. The ECO fixes transitions mostly by resizing.
     - The count in A0's run record in runs/ (planned). The added and moved cell counts of the B0 run (planned).
   * - R11
     - With synchronous resets behind a two-stage synchronizer, the outputs keep running for two to three cycles after ``core_rst_n`` falls, against "low during reset".
     - minor
     - The reset window is stated: in reset within three cycles of the fall, out two cycles after the rise, with ``core_clk`` running for at least three cycles.
     - ``+test=core_reset`` checks the outputs from the third cycle of reset, and an access in the first cycle after it ends (planned).
   * - R12
     - Early macro clocks put a macro 40 to 60 ps off the mean arrival if it sits on a port path, against the 30 ps rule for port registers.
     - minor
     - Every input is registered in flops before a macro pin, and no macro output drives a port.
     - The clocks check of ``signoff run`` on the routed block (planned).
   * - R13
     - The outline arithmetic gave 51%, not 54%. The core of 184 x 115 um (21,160 um2) holds 10,841 um2 of cells and macros at the first estimate.
     - minor
     - A core of about 20,100 um2, 179 x 112 um (54.1%), at the first estimate. The outline is fixed at RTL freeze from the synthesized area.
     - The outline recomputed at RTL freeze, and the floorplan check script in CI on the placed utilization (both planned).

Protocol model findings
-----------------------

The Murphi models check ownership, data, order and deadlock of the store
ordering protocol at the smallest size at which requests collide. Every
counterexample that they find is listed here with the rule that closed it and
the directed test that it became.

.. list-table::
   :header-rows: 1

   * - model
     - counterexample
     - fix
     - directed test
   * - (none entered)
     - The rows follow the recorded runs of ``make model``.
     -
     -
