# B1 changes B0 in metal alone: the patch is wired through spare cells that
# B0's base layers already hold. eco/b1.tcl writes the fill stage of a flow
# variant of its own, from which the flow's final report and GDS merge
# continue. B1_BASE, B1_SDC and B1_SPEF name another start, such as a trial
# database, and B1_DIR another place for the results.
B1_DIR ?= build/b1
B1_BASE ?= $(b0_dir)/scp_b0.odb
B1_SDC ?= $(B1_BASE:.odb=.sdc)
B1_SPEF ?= $(B1_BASE:.odb=.spef)

b1_dir := $(abspath $(B1_DIR))
b1_results := $(work)/results/asap7/scp/b1

# The stage runs at 4 threads unless NUM_CORES is given, because the
# router's result depends on its thread count.
b1_cores := $(if $(filter command line environment,$(origin NUM_CORES)),$(NUM_CORES),4)

# After the change, eco/b1_slew.tcl reads the final report's extraction and
# mends pins over the transition limit with spare buffers, in two repair
# rounds at most; the round after the last only checks.
b1_slew_rounds := 2

.PHONY: b1 b1-synth

b1: $(b1_dir)/scp_b1.odb

$(b1_dir)/scp_b1.odb: $(B1_BASE) $(B1_SDC) $(B1_SPEF) eco/b1.tcl eco/b1_slew.tcl flow/eco_procs.tcl flow/eco_ndr.tcl
	mkdir -p $(b1_dir)
	@echo "b1: from $(abspath $(B1_BASE)) at $(b1_cores) threads"
	@start=$$(date +%s); status=0; \
	$(orfs) NUM_CORES=$(b1_cores) FLOW_VARIANT=b1 SCP_B1_BASE=$(abspath $(B1_BASE)) \
	  SCP_B1_SDC=$(abspath $(B1_SDC)) SCP_B1_SPEF=$(abspath $(B1_SPEF)) \
	  run RUN_SCRIPT=$(CURDIR)/eco/b1.tcl RUN_LOG_NAME_STEM=b1 \
	&& $(orfs) NUM_CORES=$(b1_cores) FLOW_VARIANT=b1 do-6_report || status=1; \
	round=1; \
	while [ $$status -eq 0 ]; do \
	  rm -f $(b1_results)/b1_slew.txt; \
	  $(orfs) NUM_CORES=$(b1_cores) FLOW_VARIANT=b1 SCP_B1_ROUND=$$round SCP_B1_REPAIR_ROUNDS=$(b1_slew_rounds) \
	    run RUN_SCRIPT=$(CURDIR)/eco/b1_slew.tcl RUN_LOG_NAME_STEM=b1_slew$$round || { status=1; break; }; \
	  grep -q '^met' $(b1_results)/b1_slew.txt && break; \
	  $(orfs) NUM_CORES=$(b1_cores) FLOW_VARIANT=b1 do-6_report || { status=1; break; }; \
	  round=$$((round + 1)); \
	done; \
	[ $$status -eq 0 ] \
	&& $(orfs) NUM_CORES=$(b1_cores) FLOW_VARIANT=b1 do-gds \
	&& cp $(b1_results)/6_final.gds $(b1_dir)/scp_b1.gds \
	&& cp $(b1_results)/6_final.v $(b1_dir)/scp_b1.v \
	&& cp $(b1_results)/6_final.spef $(b1_dir)/scp_b1.spef \
	&& cp $(b1_results)/6_1_fill.sdc $(b1_dir)/scp_b1.sdc \
	&& cp $(b1_results)/spares_used.txt $(b1_dir)/spares_used.txt \
	&& cp $(b1_results)/6_final.odb $@ || status=1; \
	echo "b1: wall time $$(( $$(date +%s) - start )) s at $(b1_cores) threads, exit $$status"; \
	exit $$status

# B1's synthesis for the equivalence check: the patched copy of the RTL
# (b1-source) through A0's synthesis steps and settings, in a work folder of
# its own
b1_netlist := $(b1_dir)/synth/1_2_yosys.v

b1-synth: $(b1_netlist)

$(b1_netlist): work := $(b1_dir)/synth
$(b1_netlist): RTL := $(addprefix $(b1_src)/rtl/,$(notdir $(RTL)))
$(b1_netlist): $(b1_stamp) flow/config.mk $(constraint_files)
	rm -rf $(work)/results $(work)/logs $(work)/reports $(work)/objects
	$(synth_steps)
	cp $(work)/results/asap7/scp/base/1_2_yosys.v $@
