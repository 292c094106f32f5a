place-04: placement with the MEM compares registered
====================================================

The flow ran ``make place`` (8 threads) on the RTL of commit b7c7925. The
MEM-stage address compares of place-03 (write-row forwarding, refill line)
are computed in EX into flops for the access entering MEM and for the access
held there, and a registered bit picks one at use. The cache valid bits are
looked up in EX, the LRU bits are touched one cycle after a hit leaves MEM,
and the byte extract is done per way ahead of the way select.

Results
-------

=============================  ==============  ==============
figure                         place-03        place-04
=============================  ==============  ==============
setup WNS, slow corner         -265.2 ps       -141.8 ps
setup TNS, slow corner         -212,526 ps     -11,500 ps
failing endpoints              1,506           289
below -55 ps                   not counted     84
hold WNS, fast corner          -8.8 ps         -11.4 ps
cells placed (no taps, macros) 62,134          61,544
=============================  ==============  ==============

Diagnosis
---------

The paths from the MEM address are gone. What fails below -55 ps now comes in
four groups:

==========================================================  ====  =========
path                                                        ends  worst
==========================================================  ====  =========
``bundle_valid`` (input, 500 ps) to ``u_crossing.response_rdata``  28  -141.8 ps
``ex_rs1`` through the EX address to the store-buffer cover   9   -96.8 ps
multiplier partial products to the WB result and operands    51   -81.8 ps
tag macro hit into the entered-count increment                6   -76.8 ps
==========================================================  ====  =========

The west handshake reaches the register read enable through the pipeline
idle flag that STATUS.HALTED and the register-file window use. The
store-buffer compare in EX still chose the youngest overlapping entry before
its flop. The entered count's increment sat behind the late enter.

Fix
---

Commit 5aa71b0 reads HALTED from an idle flag registered one cycle earlier,
registers the per-entry overlap and cover bits and chooses the youngest entry
in MEM from them, and keeps the entered count's successor in a register of
its own. The multiplier's second-stage sum and the EX adder paths (-65 ps)
are left to timing repair after the clock tree.
