Schwerin-SCP
============

Schwerin-SCP is the warp-uniform scalar coprocessor of one vector core of an
AI training accelerator. It takes 128-bit bundles on the west edge, runs each
bundle's scalar instruction on an in-order RV32IM pipeline with three warp
contexts, and sends the bundle's vector instruction east to the vector engine
with up to two scalar operands. Scalar loads go through an 8 KB two-way cache
that refills from the core's local SRAM on the south edge, and an ordering
unit releases each vector load once the scalar stores ahead of it are
committed. The block is built flat in ASAP7 at 900 MHz, with ten SRAM macros
and 53,049 cells at its first synthesis (run place-02), and is delivered in
two revisions, A0 and B0.

Documents:

* interface.rst, *Schwerin-SCP interface*: ports, instructions, registers and
  resets, as seen from outside the block.
* plan.rst, *Schwerin-SCP plan*: the microarchitecture, floorplan, clocking,
  budgets and targets.
* protocol_model.rst, *Store-ordering protocol models*: the Murphi models of
  the store buffer, refill and ordering unit, and the decisions they fixed.
* verification.rst, *Schwerin-SCP verification*: the reference model, the
  testbench runs and directed cases, and the function run of commit 0e69968.
* integration.rst, *Schwerin-SCP integration notes*: what the vector core
  provides and meets around the block, and the hand-off views.
* design_review.rst, *Schwerin-SCP design review*: the faults found in the
  plan, their fixes and the tests that cover them.
* release.rst, *Schwerin-SCP release notes*: the two revisions, how a
  release is made, and the state of release 1.0.
