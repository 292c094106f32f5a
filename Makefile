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

define grt_steps
$(orfs) do-5_1_grt
endef

define route_steps
$(orfs) do-5_2_route
cp $(results)/5_2_route.odb $(results)/5_2_route_pre_eco.odb
endef

# The closing stage reads the router's result as it was kept above, so that
# it can run again without stacking its edits, and writes 5_2_route.odb for
# fill.
define route-eco_steps
$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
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

include flow/eco.mk
include flow/views.mk
