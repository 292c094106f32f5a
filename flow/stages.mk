stamps := $(work)/stamps

# $(eval $(call stage,NAME,PREVIOUS,FILES,SETTINGS)) declares a stage that
# runs the commands of NAME_steps after stage PREVIOUS. Given as a pair, as
# in "route final", PREVIOUS places the new stage between the two.
define stage
.PHONY: $(1)
$(1): $(stamps)/$(1).done
$(stamps)/$(1).done: $(stamps)/$(1).sha
$(1)_inputs += $(3)
$(1)_settings += $(4)
stage_names += $(1)
$(call follow,$(firstword $(2)),$(1))
$(call follow,$(1),$(word 2,$(2)))
endef

# the stamp of stage 2 takes in that of stage 1, and stage 2 runs after it
follow = $(if $(1),$(if $(2),$(stamps)/$(2).sha $(stamps)/$(2).done: $(stamps)/$(2).%: $(stamps)/$(1).%))

# flow stages
constraint_files := constraints/flow.sdc constraints/common.sdc /opt/signoff/sdc.tcl

$(eval $(call stage,synth,,$(RTL) $(constraint_files)))

$(eval $(call stage,floorplan,synth, \
	flow/floorplan.py flow/hooks/floorplan.tcl flow/scan_replace.tcl \
	flow/hooks/tapcell.tcl flow/pdn.tcl, \
	SCP_FLOW POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL TAPCELL_TCL PDN_TCL \
	PLACE_DENSITY HOLD_SLACK_MARGIN TNS_END_PERCENT MIN_ROUTING_LAYER \
	MAX_ROUTING_LAYER SKIP_REPORT_METRICS))

$(eval $(call stage,place,floorplan, \
	flow/hooks/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/spares.tcl flow/padding.tcl \
	flow/report_place.tcl $(constraint_files) constraints/func.sdc constraints/shift.sdc, \
	PRE_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL GPL_ROUTABILITY_DRIVEN PRE_IO_PLACEMENT_TCL POST_GLOBAL_PLACE_TCL SCP_SCAN_REPORT))

$(eval $(call stage,cts,place, \
	flow/hooks/pre_cts.tcl flow/hooks/cts.tcl flow/clock_eco.tcl flow/clock_balance.tcl flow/padding.tcl \
	flow/scan_order.tcl flow/hold_repair.tcl flow/hold_buffer_slew.tcl $(constraint_files), \
	SCP_FLOW_SDC PRE_CTS_TCL CTS_ARGS SKIP_CTS_REPAIR_TIMING POST_CTS_TCL))

$(eval $(call stage,grt,cts, \
	flow/hooks/global_route.tcl flow/hooks/global_route_repair.tcl flow/padding.tcl \
	flow/hold_repair.tcl flow/hold_buffer_slew.tcl, \
	PRE_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR POST_GLOBAL_ROUTE_TCL))

$(eval $(call stage,route-prep,grt,flow/route_prep_clock.tcl flow/route_prep.tcl flow/clock_eco.tcl flow/eco_procs.tcl \
	flow/hold_repair.tcl flow/hold_buffer_slew.tcl))

$(eval $(call stage,route,route-prep,scripts/router_passes.py,DETAILED_ROUTE_END_ITERATION))

$(eval $(call stage,route-eco,route,flow/route_eco_extract.tcl flow/route_eco.tcl flow/eco_procs.tcl flow/eco_ndr.tcl flow/hold_repair.tcl flow/hold_buffer_slew.tcl))

$(eval $(call stage,final,route-eco,flow/hooks/final_report.tcl,PRE_FINAL_REPORT_TCL GDS_ALLOW_EMPTY))

# the cell count by unit has a stamp of its own
units_inputs := flow/synth_units.tcl flow/synth_units.py
$(eval $(call follow,synth,units))

# settings
# A setting belongs to the first stage that reads it, as the stock flow's
# variables.yaml lists them. A setting that flow/config.mk exports and that
# no stage names is taken as a synthesis setting, so a new one restarts the
# whole flow until it is given its stage.
later_settings = $(foreach name,$(filter-out synth,$(stage_names)),$($(name)_settings))
config_settings = $(shell sed -n 's/^export \([A-Za-z0-9_]*\).*/\1/p' flow/config.mk)
synth_settings = VERILOG_FILES DONT_USE_CELLS $(filter-out $(later_settings),$(config_settings))
settings = $(sort $(synth_settings) $(later_settings))

# NUM_CORES is left out of every stamp, so that a run can go on at another
# thread count. Paths are written relative to the project and the build, so
# that a checkout in another folder keeps its stamps.
$(stamps)/settings.txt: FORCE
	+@mkdir -p $(@D)
	+@$(orfs) $(addprefix print-,$(settings)) > $@.new
	+@sed -n 's|$(work)|WORK_HOME|g; s|$(CURDIR)|.|g; /^[A-Z_0-9]*: /p' $@.new > $@
	+@rm $@.new

# Stamps are brought up to date on every call, under make -n as well (the +
# lines), and a stamp file is replaced only when its hash changes.
$(stamps)/%.sha: export STAMP_INPUTS = $($*_inputs)
$(stamps)/%.sha: export STAMP_SETTINGS = $($*_settings)
$(stamps)/%.sha: $(stamps)/settings.txt FORCE
	+@flow/stamp.sh $@ $< $(filter %.sha,$^)

# The done marker is removed first, so that a stage that stops half way is
# run again even when its stamp goes back to the hash it was built from.
$(stamps)/%.done:
	@rm -f $@
	$($*_steps)
	cp $(@:.done=.sha) $@

.PHONY: FORCE
FORCE:
