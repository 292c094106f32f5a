# B0 is an ECO on A0's final database. The script writes the fill stage of a
# flow variant of its own, and the flow's final report and GDS merge finish it.
b0_dir := $(abspath build/b0)
b0_results := $(work)/results/asap7/scp/b0

.PHONY: b0

b0: $(b0_dir)/scp_b0.odb

$(b0_dir)/scp_b0.odb: $(stamps)/final.done eco/b0.tcl eco/b0_vt.tcl flow/eco_procs.tcl flow/eco_ndr.tcl constraints/b0.sdc flow/hold_repair.tcl
	mkdir -p $(b0_dir)
	$(orfs) FLOW_VARIANT=b0 SCP_ECO_BASE=$(results) run \
	  RUN_SCRIPT=$(CURDIR)/eco/b0.tcl RUN_LOG_NAME_STEM=b0
	SCP_B0_ROUND=2 $(orfs) FLOW_VARIANT=b0 run RUN_SCRIPT=$(CURDIR)/eco/b0.tcl RUN_LOG_NAME_STEM=b0_round2
	$(orfs) FLOW_VARIANT=b0 run RUN_SCRIPT=$(CURDIR)/eco/b0_vt.tcl RUN_LOG_NAME_STEM=b0_vt
	$(orfs) FLOW_VARIANT=b0 do-6_report do-gds
	cp $(b0_results)/6_final.gds $(b0_dir)/scp_b0.gds
	cp $(b0_results)/6_final.v $(b0_dir)/scp_b0.v
	cp $(b0_results)/6_final.spef $(b0_dir)/scp_b0.spef
	cp $(b0_results)/6_1_fill.sdc $(b0_dir)/scp_b0.sdc
	cp $(b0_results)/6_final.odb $@
