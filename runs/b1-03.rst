b1-03: B1 again with the committed stage script (failed)
=========================================================

``make b1 B1_BASE=FILE`` on 2026-12-23 from 04:20 UTC, on the same copy of
spares-01's B0 as b1-02, at 4 threads, meant to repeat b1-02 with the
stage script of commit f32862c.

The stage mapped the change onto the same 15 spares of island 0 and rerouted
the same 30 nets (router 31, 4, 4 and 0 violations in 25 minutes), wrote
6_1_fill.odb and its SDC, and then stopped:

::

  b1: 30 nets routed again: 30 of the change, 0 without wires before, 0 after DRT-1231
  b1: took 28 min
  Error: b1.tcl, 581 invalid command name "before,"
  b1: wall time 1746 s at 4 threads, exit 2

The committed eco/b1.tcl has 580 lines. The run read the working copy of the
script while trials on a development database were still editing it, and
that copy held a half-written addition after its last line. The make stopped
before the final report and GDS, so build/b1 kept b1-02's results.

Not checked: the committed script has not yet run to its end on B0 with the
spares. Release 1.1's ``make signoff`` runs it from a clean checkout.
