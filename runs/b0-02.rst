b0-02: the B0 ECO on route-09's database, transition first
===========================================================

The B0 script of commit 6ab7ac0 ran on route-09's final database at 6 threads,
beside route-09's sign-off run: transition repair to 85% of the 110 ps limit,
then hold at 10 ps of uncertainty, then setup with a margin of 5 ps, the
changed nets rerouted around held wires, and a session of Vt swaps on B0's
own extraction. An earlier start of the same script, on route-09's third
round, was stopped by the kernel for lack of memory while three routing and
sign-off jobs ran at once, and is not counted.

What A0's database needed at 10 ps of hold uncertainty and a 110 ps limit
(flow SDC with constraints/b0.sdc, A0's extracted parasitics):

::

   eco b0 before: setup_slow WNS     3.2 ps, TNS      0.0 ps, 0 failing endpoints
   eco b0 before: hold_slow  WNS     6.6 ps, TNS      0.0 ps, 0 failing endpoints
   eco b0 before: hold_fast  WNS    -2.0 ps, TNS     -2.5 ps, 2 failing endpoints
   eco b0 before: 918 pins over 110 ps of transition (245 data nets, 0 pins on clock nets), worst 148.4 ps

The transition repair resized 183 drivers, split the loads of 5 wide nets
among 19 buffers, and put one buffer after the driver on 68 other nets. The
hold repair added 6 buffers, and the setup repair resized 17 cells (-73.2 ps to +6.1 ps before
routing). The router took the 475 rerouted nets from 1,248 violations to 11
in eight passes and 38.5 minutes, at a peak of 26.4 GB.

============================  ==============  ===============
figure (flow SDC, extracted)  A0              B0 after routing
============================  ==============  ===============
setup WNS, slow corner        +3.2 ps         -70.3 ps (160 endpoints, TNS -3,823.6 ps)
hold WNS, slow / fast         +6.6 / -2.0 ps  +12.7 / +2.1 ps
pins over 110 ps (nets)       918 (245)       90 (19)
worst transition              148.4 ps        224.3 ps
cells added / resized /       .               93 / 186 / 97
moved
============================  ==============  ===============

Every failing setup path ran through one of the buffers put after a driver.
The worst starts at u_core.u_lsu.mem_addr[14], whose buffer
(eco_slew_buffer_4022939, BUFx4) drives the whole wire to two far loads at
85.7 ps, so the XNOR2 behind it sees 224 ps at its input and takes 117 ps.
Before routing, the buffer's input net kept the old net's extracted wire and
its output net had none, so neither the transition nor the setup repair saw
this. The repair now splits every such net's loads among buffers placed
halfway between the driver and each group of up to 12 loads (commit
9b86244).

The Vt session then stopped with signal 11 in the global router's
addDirtyNet, called from the resizer's first swap, because no incremental
global route had been started in that session. It now starts one. B0 was
not signed off from this run.
