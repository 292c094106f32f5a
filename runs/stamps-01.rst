stamps-01: stage restarts by content
====================================

The flow of commit 725b29d restarted a stage by file dates, from the
dependency lines at the end of flow/config.mk and the date rules of the stock
flow. A fresh checkout, whose files are all newer than the results, was
therefore rebuilt from synthesis by ``make route``, and a setting changed in
flow/config.mk or on the command line restarted nothing.

Each stage now depends on a stamp of its inputs' content and calls the stock
flow's do- targets, which do not compare dates. The stages, their files and
their settings are declared in flow/stages.mk, the hashing is done by
flow/stamp.sh, and the commands of each stage are kept in the Makefile. No
stage of the flow was run for this record.

Method
------

Before the change, a copy of commit 725b29d was given empty result files of
every step up to the GDS with ``make -t`` of the stock flow, dated after the
sources, and the stock flow was asked for ``make -n route`` after each edit.

After the change, a copy of the worktree was dry-run with ``make -n final
NUM_CORES=2`` from an empty build. The stamps are written under ``make -n``
as well, and their done markers were then copied from them, as a finished run
leaves them. Each case below was a dry run on that faked flow, and between
cases the edit was undone and the markers copied again. The same cases were
then run for real on a second copy, with ``FLOW_HOME`` pointing at a stand-in
for the stock flow whose do- targets only print their names and whose
``print-`` targets print the settings of flow/config.mk. In the listings the
stock flow's command line is cut to ``$(orfs)``, the project path is dropped
and the stamp commands are left out.

Results
-------

==========================================  ========================  =======================
case                                        dates (725b29d)           stamps
==========================================  ========================  =======================
nothing changed                             no step (checks and       nothing
                                            placement report rerun)
every source touched (fresh checkout)       23 steps from synthesis   nothing
flow/hooks/global_route.tcl edited          ``5_1_grt`` to            grt, route, final
                                            ``5_route``
the same edit undone after a dry run        not tried                 nothing
rtl/scp_alu.sv edited                       23 steps from synthesis   every stage from synth
``TNS_END_PERCENT`` changed in config.mk    no step                   floorplan to final
``SKIP_CTS_REPAIR_TIMING=0`` given to make  no step                   cts to final
flow/hooks/final_report.tcl missing         not tried                 make stops, stamps kept
route-eco stage added between route, final  not possible              route-eco, final
==========================================  ========================  =======================

The routing hook gave::

   $ make -n route
   stamp grt: flow/hooks/global_route.tcl
   stamp route: grt.sha
   $(orfs) do-5_1_grt
   cp build/flow/stamps/grt.sha build/flow/stamps/grt.done
   $(orfs) do-5_2_route
   $(orfs) do-5_3_fillcell
   $(orfs) do-5_route
   $(orfs) do-5_route.sdc
   cp build/flow/stamps/route.sha build/flow/stamps/route.done

and, with the edit undone, the stamps of the last build were put back with
their dates::

   $ make -n final
   stamp grt: flow/hooks/global_route.tcl, as built
   stamp route: grt.sha, as built

The RTL edit started at ``stamp synth: rtl/scp_alu.sv`` and listed the same
22 commands as the empty build. ``TNS_END_PERCENT`` restarts the floorplan
because the stock flow's floorplan step repairs timing with it (the stock
flow's variables.yaml lists it there). With flow/hooks/final_report.tcl moved
away the stamp of the final stage failed and left every stamp as it was::

   sha256sum: flow/hooks/final_report.tcl: No such file or directory
   make: *** [flow/stages.mk:79: build/flow/stamps/final.sha] Error 1

For the closing stage, flow/route_eco.tcl and a flow/eco.mk holding its
commands and the line ``$(eval $(call stage,route-eco,route
final,flow/route_eco.tcl))`` were added to the copy, with an include in the
Makefile. The next dry run gave::

   stamp route-eco: new
   stamp final: route-eco.sha
   $(orfs) run RUN_SCRIPT=flow/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco
   cp build/flow/stamps/route-eco.sha build/flow/stamps/route-eco.done
   $(orfs) do-finish
   $(orfs) do-gds
   cp build/flow/stamps/final.sha build/flow/stamps/final.done

The runs on the stand-in matched the dry runs. After a full ``make final`` a
second one and one after a touch of every source ran nothing. ``make route``
after the hook edit ran ``5_1_grt`` to ``5_route.sdc``, and ``make final``
then ran ``finish`` and ``gds``. With the marker build/flow/stamps/cts.done
removed, ``make route`` ran the tree and both routing stages. When detailed
routing was made to fail after the hook edit, and the edit was then undone,
the next ``make route`` ran global and detailed routing again, because the
stage removes its marker before it starts. ``make -j2 final`` on an empty
build ran the steps in the order of the flow.

Not checked
-----------

No stage ran on the real tools, so the do- targets were seen only in dry runs
of the stock flow. CI, which runs the flow through global placement, was not
run. ``make test NUM_CORES=2`` on the changed Makefile passed its five groups
(lock, design, bench, coverage, mutants). A build made before this change has no done markers and is rebuilt from
synthesis once. The stock flow, the PDK and settings on the command line that
flow/config.mk does not export are outside every stamp.
