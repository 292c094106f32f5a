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

.PHONY: synth floorplan global-place place cts route final check-floorplan clean-flow

synth: $(work)/synth_units.txt

$(results)/1_synth.odb: $(RTL) constraints/flow.sdc constraints/common.sdc flow/config.mk
	$(orfs) synth

# cell count by unit, from a hierarchical mapping of its own
$(work)/synth_units.txt: $(results)/1_synth.odb flow/synth_units.tcl flow/synth_units.py
	SCP_RTL="$(abspath $(RTL))" SCP_DONT_USE="$(dont_use)" \
	SCP_ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script \
	SCP_LIBS="$$($(orfs) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
		python3 flow/synth_units.py $@

$(plan)/outline.mk: $(results)/1_synth.odb flow/floorplan.py
	mkdir -p $(plan)
	openroad -python -exit flow/floorplan.py $(results)/1_synth.odb $(plan)

floorplan: $(results)/1_synth.odb $(plan)/outline.mk
	$(orfs) floorplan

# the flow stops after global placement on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply
global-place: floorplan
	$(orfs) 3_3_place_gp
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_3_checks

place: global-place
	$(orfs) place
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

cts: place
	$(orfs) cts

route: cts
	$(orfs) route

final: route
	$(orfs) finish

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

# sign-off from an empty build: the whole flow, the sign-off command with its
# figures recorded, and the project's own checks
.PHONY: signoff own-checks

signoff:
	rm -rf $(work)
	$(MAKE) final
	openroad -python -exit scripts/power_sources.py $(results)/6_final.odb build/power_sources.toml
	cmp build/power_sources.toml signoff/scp_power.toml
	signoff run signoff/scp.toml --record --out build/signoff/scp -j $(NUM_CORES); \
	verdict=$$?; \
	scripts/own_checks.sh; \
	own=$$?; \
	exit $$((verdict | own))

own-checks:
	scripts/own_checks.sh
