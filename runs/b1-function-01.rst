b1-function-01: read-only registers refuse writes from B1 on
============================================================

From revision B1 on, a write to a read-only register completes with the
two-cycle ERROR response and has no effect (*Schwerin-SCP interface*,
section *Configuration registers*). A0 and B0 keep the behaviour of release
1.0. B1's RTL, reference model, test cases, testbench and vectors are the
release 1.0 files of commit 3816a76 with eco/b1.patch applied, in a copy
made by ``make b1-source`` under build/b1/src. B1's design file is
eco/b1_design.json, and its bench has eleven runs, the new one being
``+test=readonly``.

The readonly run first makes every read-only register hold a value other than
its reset value: a fault record in each of the three contexts, a block fault
from context 3, credits kept by the vector engine, ``CREDIT_INIT`` lowered to
3 below the eight credits in flight (CREDITS reads 0xFFFFFFFB), and three
vector loads waiting behind them (``QUEUE_HEAD_TAG`` reads 0x80010001).

Each read-only register is then written with all ones, all zeros, its own
value inverted and a random word, and read back. Every other register and
counter is read after each group of writes, the register files at the end,
and the waiting vector loads leave and are compared once the credits return.
Every unlisted address below the window is written and read back too, as are
the addresses one bit (9, 10 or 11) away from a read-only register. With the
block halted, each read-only register is written once more and the neighbours
in the window take their writes. Last, three writes to read-only registers
follow every 50 bundles of mixed traffic. The run makes 220 writes (90
expected to be refused) and 415 reads (9 refused, in the window while the
block runs). The bench also now fails an ERROR response whose first cycle
lasts more than one ``hclk`` cycle.

Commands
--------

::

   make b1-source
   make test-b1 NUM_CORES=4 b1_test_out=/var/cache/scp/h1/test-b1
   signoff run /var/cache/scp/h1/scp_b1_on_b0.toml --only design,bench \
       --out /var/cache/scp/h1/out-b0rtl -j 4

``make b1-source`` checks the copied vectors against a fresh generation by
the patched model (44 vector files, 0 differ). The third command runs B1's
bench on B0's RTL. Its design file is eco/b1_design.json with ``files``
naming rtl/ in place of build/b1/src/rtl, and its configuration is
signoff/scp_b1.toml with that design file. Neither is committed.

Results
-------

===============================  ====================  =========================
check                            B0's RTL, B1's bench  B1 (``make test-b1``)
===============================  ====================  =========================
design                           14 of 14              14 of 14
bench                            12 of 15, FAIL        15 of 15
coverage, lines                  not run               100% (1,083 of 1,083)
coverage, branches               not run               99.8% (516 of 517)
mutants, all                     not run               27 of 30 (2 equivalent)
mutants, control                 not run               19 of 20
wall time at 4 threads           15 s                  167 s
===============================  ====================  =========================

On B0's RTL three runs fail at their first write to a read-only register,
and the other eight pass:

===========  ==============================================================
run          first failure
===========  ==============================================================
readonly     AHB write of ffffffff to 000: expected an ERROR response, got
             OKAY (core cycle 1,298)
faults       AHB write of 00000000 to 04c: expected an ERROR response, got
             OKAY (core cycle 3,127)
directed     AHB write of 00000005 to 010: expected an ERROR response, got
             OKAY (core cycle 144,191)
===========  ==============================================================

On B1 the readonly run took 15,474 cycles (0.15 s). The branch left is
rtl/scp_lsu.sv line 244, as in A0's function run. The four surviving
mutants are A0's mutants 23, 28, 31 and 92, at the same places, and are
explained in *Schwerin-SCP verification*, section *Mutant survivors*. No
mutant of signoff's draw lies in the read-only decode.

Faults in the decode
--------------------

Because signoff's draw missed the new logic, nine faults were planted in
copies of B1's rtl/scp_ahb_slave.sv and run with
``signoff run --only design,bench`` on B1's bench. Each was caught:

==============================================  ===============================
fault                                           failing runs
==============================================  ===============================
reads refused too (``ahb_hwrite`` dropped)      all eleven
write condition inverted                        all eleven
BLOCK_FAULT decoded in place of BLOCK_FAULT_PC  faults, readonly
0x01C decoded in place of QUEUE_HEAD_TAG        readonly
FAULT_PC 2 left out                             readonly
FAULT_CAUSE c decoded in place of FAULT_PC c    random (both), faults, readonly
FAULT_PC 3 of the absent context added          readonly
CREDITS left out                                directed, readonly
first ERROR cycle held for two ``hclk`` cycles  faults, core_reset, directed,
                                                readonly
==============================================  ===============================

The last fault shows the new check of the ERROR response
(``ERROR response with hreadyout low for more than one cycle``). A patch
that does not apply stops ``make b1-source`` with ``Hunk #2 FAILED`` and
``b1-source: ... does not apply``, and one whose vectors are stale stops it
with ``differs faults.stim.hex``. Neither writes the stamp.

Other draws
-----------

With ``--seed 2`` B1 passed both bars (28 of 30 and 17 of 20, survivors in
the generators, the cache state, the divider, the address queue and the
crossing). With ``--seed 3`` it failed the bar over all modules with 24 of
30, and A0 (``signoff run signoff/scp.toml --only design,bench,mutants
--seed 3``) failed it with the same seven survivors at the same places, none
of them in the read-only decode. Other draws are not part of the function
run.

Not checked
-----------

Gate-level simulation of B1 needs B1's netlist, which is made elsewhere. CI
was not run as a whole, since it builds the flow. A copy of scripts/ci.sh
with the vectors, flow, early and floorplan steps replaced by stand-ins gave
``6 passed, 0 failed`` in 5 min 34 s, A0's function run and then B1's on
the same four threads. Its B1 step fails on a patch that does not apply.
