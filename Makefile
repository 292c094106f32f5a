FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))

work := $(abspath $(BUILD))
results := $(work)/results/asap7/scp/base
plan := $(work)/plan

# the platform sets DONT_USE_CELLS itself, so the list goes on the command
# line; DFFHQx4 has no scan twin
dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(work) \
	NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL))" \
	DONT_USE_CELLS="$(dont_use)"

include flow/stages.mk

# Stages call the do- targets of the stock flow, which do not compare dates,
# because a fresh checkout looks newer than every result. Each call makes one
# target, so that make -j cannot run two steps of a stage at once.
define synth_steps
$(orfs) do-yosys-canonicalize
$(orfs) do-yosys
$(orfs) do-1_synth
endef

# cell count by unit, from a hierarchical mapping of its own
synth: $(work)/synth_units.txt

$(work)/synth_units.txt: $(stamps)/units.sha $(stamps)/synth.done
	SCP_RTL="$(abspath $(RTL))" SCP_DONT_USE="$(dont_use)" \
	SCP_ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script \
	SCP_LIBS="$$($(orfs) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
		python3 flow/synth_units.py $@

define floorplan_steps
mkdir -p $(plan)
openroad -python -exit flow/floorplan.py $(results)/1_synth.odb $(plan)
$(orfs) do-floorplan
endef

# The flow stops after global placement on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
# Global placement shares the stamp of the place stage.
.PHONY: global-place

global-place: $(stamps)/global-place.done

$(stamps)/global-place.done: $(stamps)/place.sha $(stamps)/floorplan.done
	@rm -f $@ $(stamps)/place.done
	$(orfs) do-3_1_place_gp_skip_io
	$(orfs) do-3_2_place_iop
	$(orfs) do-3_3_place_gp
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_3_checks
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/spares.tcl RUN_LOG_NAME_STEM=3_3_spares
	cp $< $@

$(stamps)/place.done: $(stamps)/global-place.done

define place_steps
$(orfs) do-3_4_place_resized
$(orfs) do-3_5_place_dp
$(orfs) do-3_place
$(orfs) do-3_place.sdc
$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report
endef

define cts_steps
$(orfs) do-cts
endef

# The global route as the flow's repair left it is kept, so that the edits
# before the detailed route can run again without stacking.
define grt_steps
$(orfs) do-5_1_grt
cp $(results)/5_1_grt.odb $(results)/5_1_grt_base.odb
endef

# the closing edits on the global route: the clock-tree edits, then the
# repairs, each in a session of its own
define route-prep_steps
$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/route_prep_clock.tcl RUN_LOG_NAME_STEM=5_1_route_prep_clock
$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/route_prep.tcl RUN_LOG_NAME_STEM=5_1_route_prep
endef

# The stock router runs to its end at a thread count of its own, since its
# result depends on the thread count and its stubborn-tile passes take memory
# by the thread. Its passes go to reports/router_passes.txt. At 14 threads,
# alone on the machine, its peak was 25.0 GB (signoff-02).
route_threads ?= 14

define route_steps
$(orfs) NUM_CORES=$(route_threads) do-5_2_route
cp $(results)/5_2_route.odb $(results)/5_2_route_pre_eco.odb
python3 scripts/router_passes.py $(work)/logs/asap7/scp/base/5_2_route.log > $(work)/reports/asap7/scp/base/router_passes.txt
endef

# The post-route round reads the router's result as it was kept above, so
# that it can run again without stacking its edits, and writes 5_2_route.odb
# for fill. A second round runs only where the first left a miss.
define route-eco_steps
$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/route_eco_extract.tcl RUN_LOG_NAME_STEM=5_2_route_eco_extract
$(orfs) NUM_CORES=$(route_threads) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
SCP_ECO_ROUND=2 $(orfs) NUM_CORES=$(route_threads) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco2
endef

define final_steps
$(orfs) do-5_3_fillcell
$(orfs) do-5_route
$(orfs) do-5_route.sdc
$(orfs) do-finish
$(orfs) do-gds
endef

.PHONY: check-floorplan clean-flow

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py $(work)

clean-flow:
	rm -rf $(work)

# models, vectors and tests
.PHONY: model vectors test ci

model:
	$(MAKE) -C model/murphi

vectors:
	python3 model/generate.py

test:
	signoff run signoff/scp.toml --only lock,design,bench,coverage,mutants --out build/signoff/test -j $(NUM_CORES)

ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

# sign-off from an empty build: A0's stages one by one, then the revisions'
# sign-off runs, own checks and views, and each revision's release run once
# its verdict and both of the others' are SIGNOFF PASS and every own check and
# view is made (an own check's listed miss, scripts/own_misses.txt, does not
# hold it back); each part's wall time goes to build/signoff/times.txt.
# A --record run writes runs/signoff.csv, which a --release run reads, so no
# run reads it while another writes it: A0's record run, then A0's release
# run beside the B0 and B1 ECOs, then B0's and B1's record runs one after the
# other, then both release runs side by side.
.PHONY: signoff signoff-resume own-checks

# The release is made at these thread counts. The flow's results depend on
# them, so another NUM_CORES gives another database, which repeats at that
# setting but not the release's figures.
release_cores := 8

# cores of the parts that run side by side after A0's final stage
a0_signoff_jobs ?= 4
b0_cores ?= 9
b1_threads ?= 4
record_jobs ?= 10
release_jobs ?= 7

timed = start=$$(date +%s); $(2); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> build/signoff/times.txt; \
	[ $$status -eq 0 ]

passed = grep -qx 'SIGNOFF PASS.*' build/signoff/$(1).log

# A view target is made with -o final, so that it does not bring the stamps
# up to date while the ECOs' make reads them. The parts after A0's final
# stage call make through submake, since make -n runs every line that names
# $(MAKE), and would then start the sign-off runs.
submake = $(MAKE)

signoff:
	rm -rf $(work) build/b0 build/b1 build/views build/signoff build/own
	$(submake) signoff-resume NUM_CORES=$(release_cores)

# The same from where a make signoff stopped: the flow's stages restart by
# their stamps, so a finished stage whose inputs are unchanged takes seconds,
# and everything after A0's final stage is made again.
signoff-resume:
	mkdir -p build/signoff build/b0 build/b1
	rm -rf build/b0/* build/b1/scp_b1.* build/views build/own build/signoff/scp*
	echo "started $$(date -u '+%Y-%m-%d %H:%M') at commit $$(git rev-parse --short HEAD)," \
		"NUM_CORES=$(NUM_CORES), router $(route_threads), B0 $(b0_cores), B1 $(b1_threads) threads" >> build/signoff/times.txt
	$(call timed,synth,$(MAKE) synth)
	$(call timed,floorplan,$(MAKE) floorplan)
	$(call timed,place,$(MAKE) place)
	$(call timed,cts,$(MAKE) cts)
	$(call timed,grt,$(MAKE) grt)
	$(call timed,route-prep,$(MAKE) route-prep)
	$(call timed,route,$(MAKE) route)
	$(call timed,route-eco,$(MAKE) route-eco)
	$(call timed,final,$(MAKE) final)
	openroad -python -exit scripts/power_sources.py $(results)/6_final.odb build/power_sources.toml
	cmp build/power_sources.toml signoff/scp_power.toml
	( ( $(call timed,signoff-a0,signoff run signoff/scp.toml --record --out build/signoff/scp -j $(a0_signoff_jobs)) ) \
		> build/signoff/scp.log 2>&1; a0=$$?; \
		if $(call passed,scp); then \
			( $(call timed,release-a0,signoff run signoff/scp.toml --release --out build/signoff/scp-release -j $(a0_signoff_jobs)) ) \
				> build/signoff/scp-release.log 2>&1; \
		fi; exit $$a0 ) & a0=$$!; \
	( $(call timed,own-a0,scripts/own_checks.sh --work build/own/a0) ) > build/signoff/own_a0.log 2>&1 & own_a0=$$!; \
	( $(call timed,views-a0,$(submake) -o final views-a0 NUM_CORES=1) ) > build/signoff/views_a0.log 2>&1 & views_a0=$$!; \
	$(call timed,b0,$(submake) b0 NUM_CORES=$(b0_cores)); b0=$$?; \
	( $(call timed,b1,$(submake) -o final b1-synth b1 NUM_CORES=$(b1_threads)) ) > build/signoff/b1.log 2>&1 & b1=$$!; \
	( $(call timed,own-b0,scripts/own_checks.sh --db build/b0/scp_b0.odb --spef build/b0/scp_b0.spef \
		--work build/own/b0 --eco-base $(results)/6_final.odb --slew-limit 110 --sdc-extra constraints/b0.sdc) ) \
		> build/signoff/own_b0.log 2>&1 & own_b0=$$!; \
	( $(call timed,views-b0,$(submake) -o final views-b0 NUM_CORES=2) ) > build/signoff/views_b0.log 2>&1 & views_b0=$$!; \
	wait $$a0; a0=$$?; \
	( $(call timed,signoff-b0,signoff run signoff/scp_b0.toml --record --out build/signoff/scp_b0 -j $(record_jobs)) ) \
		> build/signoff/scp_b0.log 2>&1; b0_verdict=$$?; \
	wait $$b1; b1=$$?; \
	( $(call timed,own-b1,scripts/own_checks.sh --db build/b1/scp_b1.odb --spef build/b1/scp_b1.spef \
		--work build/own/b1 --eco-base build/b0/scp_b0.odb --slew-limit 110 --sdc-extra constraints/b0.sdc \
		--used build/b1/spares_used.txt) ) > build/signoff/own_b1.log 2>&1 & own_b1=$$!; \
	( $(call timed,views-b1,$(submake) -o final views-b1 NUM_CORES=2) ) > build/signoff/views_b1.log 2>&1 & views_b1=$$!; \
	( $(call timed,signoff-b1,signoff run signoff/scp_b1.toml --record --out build/signoff/scp_b1 -j $(record_jobs)) ) \
		> build/signoff/scp_b1.log 2>&1; b1_verdict=$$?; \
	wait $$own_a0; own_a0=$$?; wait $$views_a0; views_a0=$$?; \
	wait $$own_b0; own_b0=$$?; wait $$views_b0; views_b0=$$?; \
	wait $$own_b1; own_b1=$$?; wait $$views_b1; views_b1=$$?; \
	tail -n 1 build/signoff/scp.log build/signoff/scp_b0.log build/signoff/scp_b1.log; \
	if $(call passed,scp) && $(call passed,scp_b0) && $(call passed,scp_b1) \
		&& [ $$((own_a0 | own_b0 | own_b1 | views_a0 | views_b0 | views_b1)) -eq 0 ]; then \
		$(call passed,scp-release); release=$$?; \
		( $(call timed,release-b0,signoff run signoff/scp_b0.toml --release --out build/signoff/scp_b0-release -j $(release_jobs)) ) \
			> build/signoff/scp_b0-release.log 2>&1 & release_b0=$$!; \
		( $(call timed,release-b1,signoff run signoff/scp_b1.toml --release --out build/signoff/scp_b1-release -j $(release_jobs)) ) \
			> build/signoff/scp_b1-release.log 2>&1; release=$$((release | $$?)); \
		wait $$release_b0; release=$$((release | $$?)); \
		tail -n 1 build/signoff/scp-release.log build/signoff/scp_b0-release.log build/signoff/scp_b1-release.log; \
	else \
		echo "release runs not made: a verdict is not SIGNOFF PASS, or an own check or a view failed" \
			| tee -a build/signoff/times.txt; release=1; \
	fi; \
	cat build/signoff/times.txt; \
	exit $$((a0 | b0 | b1 | b0_verdict | b1_verdict | own_a0 | own_b0 | own_b1 | views_a0 | views_b0 | views_b1 | release))

own-checks:
	scripts/own_checks.sh

# trial of the ECO's load split (tests/eco_repair_split.tcl) on a placed and
# globally routed database; SCP_TRIAL_PROCS=FILE runs it with another copy of
# flow/eco_procs.tcl, such as the one before the split, which must fail
SCP_TRIAL_DB ?= $(results)/5_1_grt.odb
SCP_TRIAL_SDC ?= $(results)/5_1_grt.sdc
SCP_TRIAL_PROCS ?=
.PHONY: eco-split-trial
eco-split-trial:
	SCP_TRIAL_DB=$(abspath $(SCP_TRIAL_DB)) SCP_TRIAL_SDC=$(abspath $(SCP_TRIAL_SDC)) SCP_TRIAL_PROCS="$(SCP_TRIAL_PROCS)" \
		$(orfs) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/tests/eco_repair_split.tcl RUN_LOG_NAME_STEM=eco_split_trial

include flow/eco.mk
include flow/views.mk

include flow/b1_source.mk
include flow/b1.mk
