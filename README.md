# Schwerin-SCP

Schwerin-SCP is the warp-uniform scalar coprocessor of one vector core of an
AI training accelerator. It takes 128-bit bundles on the west edge, runs each
bundle's scalar RV32IM instruction for one of three warp contexts, and sends the
bundle's vector instruction east with up to two scalar operands. Scalar loads go
through an 8 KB two-way write-through cache that refills from the core's local
SRAM on the south edge, stores drain through an eight-entry store buffer, and an
ordering unit releases each vector load once the stores ahead of it are
committed. Configuration, debug and 48-bit counters sit behind an AHB-Lite port
on the north edge. The block is implemented flat in ASAP7 at 900 MHz with
OpenROAD-flow-scripts, with ten SRAM macros and about 57,000 cells.

![layout](doc/images/layout.png)

The picture is drawn from the placed database of run place-06 (macros red,
flops dark blue, other cells light blue, buffers orange), at the RTL of
commit e34e7c9.

## Targets and results

Figures come from the runs named in the table (records in runs/) and the
commit given with each. The routed run route-02 is the flow of commit 0412b31,
whose RTL equals that of commit 5aa71b0, with the global-route repair bound
of commit b64f09f; the RTL of later commits changes one load-word multiplexer
(place-06) and is not yet routed.

| target | goal | result | run | commit |
|---|---|---|---|---|
| size at first synthesis, NUM_CONTEXTS | about 50,000 cells, 3 or 4 contexts | 53,049 cells with 3 contexts (60,991 with 4) | place-02, place-01 | 257e081, fd2e865 |
| cells at synthesis now | at most 100,000 | 57,372 (place-03), 57,836 (route-02 netlist) | place-03, route-02 | 3dad54f, 5aa71b0 |
| bundles and vector instructions per cycle | at least 0.99 each | 1.0 and 1.0 | CI function run | b64f09f |
| coverage, lines and branches | at least 90% | 100% and 99.8% | CI function run | b64f09f |
| mutants | signoff's bars | 90% (all) and 95% (control); 4 survivors, each explained in doc/verification.rst | CI function run | b64f09f |
| placed setup WNS, slow corner | -55 ps or better | -117.8 ps (TNS -10,869 ps), not met | place-06 | e34e7c9 |
| setup WNS after global route, slow corner | 0 ps | -69.5 ps (TNS -6,053 ps, 47 endpoints, all in the multiplier), flow estimate; route-02: -112.3 ps | route-03 | 5df1136 |
| hold after global route, fast corner | 0 ps | repaired to +15 ps margin, 9,458 hold buffers (7.3% of cell area) | route-02 | 5aa71b0 |
| global route overflow | 0 | 0 | route-02 | 5aa71b0 |
| detailed route violations | 0 | 24,509 after the first pass; repair passes not finished | route-02 | 5aa71b0 |
| IR drop | at most 3% | not yet run | | |
| SLVT share of cells | at most 28% | 8.10% | route-02, global route | 5aa71b0 |
| clock insertion, skew (slow corner) | under 300 ps, under 30 ps | 295.4 ps max, 51.8 ps skew: skew not met (route-02: 380.7 and 149.8 ps) | route-03 | 5df1136 |
| sign-off verdict | SIGNOFF PASS | full run not made, because routing did not finish; on the clock-tree database equiv, rtl, gatesim (20 of 20), structure and crossings pass | route-02 | 5aa71b0 |

## Closed and open

Closed:

- The specification in doc/: the plan with its sizes and margins, the
  interface manual, the integration notes, and the review table with every
  finding R1 to R13, the two counterexamples of the Murphi models and the four
  cases of a second review of the plan, each with its covering test or run.
- The Murphi models of the store-ordering protocol (`make model`), the Python
  reference model and the self-checking testbench with ten runs, which pass,
  with coverage and mutants in CI.
- The RTL at full size with NUM_CONTEXTS = 3, all ten macros behind wrappers,
  and own models of fakeregfile_64x64 and fakeram7_128x64.
- Constraints by mode (func, shift) and the flow scripts from synthesis to
  GDS with scan, a designed floorplan, the power grid, macro clock taps and a
  database for each stage; they have run through global routing and the
  first detailed-routing pass (route-02). CI runs through global placement
  (commit b387b3e: 5 passed, 0 failed, 18 minutes).
- The project's own checks (scripts/own_checks.sh, run by `make signoff`),
  each seen to fail on a bad input by scripts/own_checks_selftest.sh.

Open:

- Placed timing misses its goal of -55 ps: the best placement (place-06,
  commit e34e7c9) has -117.8 ps, in the two multiplier stages and the EX
  bypass compare. runs/place-06.rst gives the next step.
- The block does not meet timing after global routing: -69.5 ps in
  route-03 (-112.3 ps in route-02), all in the multiplier. With a clock
  buffer per macro (route-03) the clock skew is
  51.8 ps against 30 ps, and some 6,000 hold buffers remain on the scan
  paths. Its detailed
  routing ended the first pass with 24,509 violations, mostly on a crowded
  M2, and did not finish, so there is no GDS and no full sign-off run yet.
  runs/route-02.rst gives the next step.
- There is no signoff/pending yet: every sign-off check run so far passes
  (function and the early checks in CI; structure, crossings, equiv, rtl and
  gatesim on the clock-tree database of route-02), and the checks of the
  routed layout have not been run.
- RTL freeze is not declared and the outline is not fixed, because the
  timing above still calls for RTL changes.
- The B0 change (more hold uncertainty, a tighter transition limit) is not
  started.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command,
whose verdict alone signs the block off), OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`, default /opt/orfs/flow), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. `make model` also needs Debian's
`rumur` package.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: vectors, bench, coverage and mutants, the flow through global placement, the early sign-off run and the floorplan check; ends with a line `N passed, N failed` |
| `make test` | `signoff run` of lock, design, bench, coverage and mutants |
| `make vectors` | regenerates tb/vectors from model/ and tests/cases |
| `make model` | runs the Murphi models of the store-ordering protocol |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, under build/flow |
| `make cts`, `make route`, `make final` | the clock tree, routing, and the final database, netlist and GDS |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make signoff` | the whole flow from an empty build/, the full `signoff run` and the project's own checks |

The flow runs on 8 threads (`NUM_CORES`), so its results repeat.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| tb/ | the self-checking testbench, generated vectors and macro models |
| model/ | the Python reference model and vector generator; Murphi models in model/murphi |
| tests/cases/ | directed test cases |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | flow configuration, hooks, floorplan generator, power grid and scan scripts |
| scripts/ | own checks, the layout picture and the CI script |
| signoff/ | sign-off configuration, the locked limits and the open items |
| doc/ | the plan, the interface manual, integration notes, the review table and the protocol model |
| runs/ | the run table and a record of each run that decided something |
