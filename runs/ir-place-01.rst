ir-place-01: static IR drop before routing
==========================================

The sign-off command's IR check needs extracted routing, so the grid was
judged before routing by scripts/ir_placed.sh (4 threads). It dumps 4,000
cycles of the sustained workload from the RTL bench, sets each flop's output
activity from its register bit and propagates the rest, takes power at the
typical corner (0.7 V) with the locked macro powers (1.4 mW a 256x64 macro,
0.7 mW each other one) and feeds both rails at the 30 and 24 points where the
vector core's M9 straps cross the M8 supply straps (signoff/scp_power.toml).

Results
-------

======================================  ==============  ==============
figure                                  placed          with the tree
======================================  ==============  ==============
database                                3_place         4_cts
power                                   36.33 mW        40.19 mW
of it in cells                          26.53 mW        30.39 mW
of it in macros                         9.80 mW         9.80 mW
VDD worst drop                          19.30 mV, 2.76% 19.50 mV, 2.79%
VSS worst drop                          17.80 mV, 2.54% 18.00 mV, 2.57%
======================================  ==============  ==============

Both databases are the placement of commit 7dab7a1 (place-06), the second
with the new flow's clock tree and hold buffers. The limit is 3% per rail.

::

   IR VDD: worst drop 19.50 mV, 2.79% of 0.7 V, 30 feed points, worst cell u_vector_out.u_vector_queue.u_instr_queue_control.u_macro at (172.0, 75.0) um
   PASS ir_placed: VDD 2.79%, VSS 2.57% against 3.0% per rail of 0.7 V

The worst points on both rails are the five register-file macros of the
queues, which the estimate feeds at one point each, at 0.7 mW. The worst
standard cell sees about 11 mV. The grid therefore keeps the platform's 5.4
um pitch of M5 and M6 with the macro grid's own M5 straps over every macro,
as the plan has it.

What the estimate leaves out
----------------------------

Parasitics are estimated from placement, activity is RTL activity propagated
through the gates without glitches, only the typical corner is used, and the
macros carry their fixed figures at one node each. 144 flops (mostly the
multiplier's carry-save registers) found no register bit in the dump and took
propagated activity. The margin to the limit is 1.5 mV, so the routed block's
sign-off figure is the one that counts.

The script fails on bad inputs (each exits 1): one feed point per rail gives
``FAIL ir_placed: VDD 70.00%, VSS 50.86%``, a limit of 0.5% fails, a feed
point moved 1 um off its strap fails, and a missing database fails.
