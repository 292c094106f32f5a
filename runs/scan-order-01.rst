scan-order-01: shift links and scan port buffers at the clock-tree step
=======================================================================

Sign-off of route-06 failed the electrical group on two counts that came from
the scan reorder at the clock-tree step. Four ``scan_out`` ports
(``scan_out[5]``, ``[7]``, ``[8]`` and ``[15]``) were driven by a flop that
also fed logic, because the reorder connected each port straight to the last
flop of its chain and left no port buffer. The global-route repair later
buffered the other twelve ports for length, but not these four. The slow
corner also had 25 pins over the 150 ps transition limit. One shift net was
among them, the link into
``u_core.g_context[1].g_present.u_regfile.g_register[3].value[24]$_DFF_P_/SI``
at 185 ps (with two logic pins on the same net). That link is 23.6 um long
and was estimated at only 86 ps at placement. The other pins are clock-gate
enables and logic nets, which the reorder does not touch.

Cause
-----

The old order cut one long leaf-ordered sequence into 15 equal pieces, so a
chain could end far from the north edge (``scan_out[14]`` ended at
x = 183 um, y = 88 um), and the flops of a leaf were visited nearest first
with no clean-up, which left stragglers. On route-04's tree database, 206
flop-driven links were longer than 17 um, the longest 78 um. At the slow
corner with placement parasitics, 9 scan inputs were over 150 ps (worst
226.4 ps), and 11 of the 16 ``scan_out`` ports were over the limit (worst
355.9 ps).

Fix
---

flow/scan_order.tcl now makes one strip a chain, splitting the leaf that
straddles a strip boundary so that the chains stay at 548 and 549 flops. It
walks each strip down its east half and up its west half, and untangles the
flops of each leaf by 2-opt after the nearest-neighbour pass. Every
``scan_in`` and ``scan_out`` port gets a BUFx2_ASAP7_75t_L next to it, which
is the cell that buffer_ports gave the other 224 outputs of route-06. Links
over 17 um are cut by BUFx2_ASAP7_75t_R repeaters, and a shift net still
estimated over 120 ps gets one more repeater. The bound is derived in
Schwerin-SCP plan, section Scan. SDFHx1 to SDFHx4 exist in the kit, but ``SDF*`` is
on the flow's don't-use list and the flop's QN also drives logic, so the
flops are not resized.

Run
---

The clock-tree step was run on route-04's placed database (RTL of commit
0e69968) with the worktree at commit 725b29d plus this change, at 2 threads
(``orfs.sh ... 2 do-4_1_cts do-4_cts``, 9 minutes). The reorder reported:

::

   scan_order: total    8335    5534     663    4389     489    18583    31300       39       67
   scan_order: 23 buffers and 23 nets of the old links removed
   scan_order: 32 port buffers, 257 repeaters on 165 links over 17 um and 2 nets over 120 ps
   scan_order: shift inputs: worst transition 117.5 ps (u_core.u_lsu.u_store_buffer.send_pointer\[1\]$_SDFFE_PN0P_/SI), 0 over 120 ps
   [INFO RSZ-0032] Inserted 562 hold buffers.
   PASS scan_shift: 8335 flops in 16 chains of 107 to 549, 97 to 539 bits checked a chain, no mismatch

The "before" columns of the first line are the placement stitch. The table
compares the tree database of route-04 (leaf order of the old script) with
the new one. Transitions are at the slow corner with placement parasitics,
read in a fresh session.

=========================================  ===============  ===============
figure                                     route-04         scan-order-01
=========================================  ===============  ===============
shift links across leaf nets               663              663
shift links across clock gates             492              489
shift wiring between flops                 33.2 mm          31.3 mm
longest link between flops (before         79 um            67 um
repeaters)
flop-driven links over 17 um               206              0
scan inputs over 150 ps / 120 ps           9 / 21           0 / 0
worst scan input transition                226.4 ps         117.5 ps
``scan_out`` ports on a buffer of their    0 of 16          16 of 16
own
port buffers and repeaters                 none             32 and 257
hold buffers at the tree step              588              562
setup WNS after the setup pass             +0.3 ps          +0.9 ps
pins over 150 ps                           107              23
=========================================  ===============  ===============

The repeaters add delay to the shift paths, which slightly lowers the hold
buffer count. The longest repeater-driven link is 21.6 um after legalization,
at 38.5 ps. Every port buffer is placed within 2.5 um of its port.

Open points
-----------

The 23 pins left over 150 ps are on ``scan_en``. A hold buffer
(``hold22279``, ``hold22284`` on route-04) drives 22 SE pins at 205.6 ps, on
route-04's tree database as well. This is a hold repair issue and was not
changed here. The block was not routed or signed off with this change, so
the extracted transitions, the clock-gate enables and the logic nets of the
route-06 list remain unchecked. A first run of this change gave repeater
instances and their nets the same names, which the written netlist cannot
hold, and the scan shift check failed on it with iverilog errors. The names
were separated before the run above. The reorder also needs a second timing
update after the repeaters. A single estimate kept the old 270.8 ps at one
port buffer input that had been moved onto a repeater net, so the script
invalidates the delays before it reports.
