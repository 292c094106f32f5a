views := build/views

a0_db := $(results)/6_final.odb
a0_gds := $(results)/6_final.gds
b0_db := build/b0/scp_b0.odb
b0_gds := build/b0/scp_b0.gds
b1_db := build/b1/scp_b1.odb
b1_gds := build/b1/scp_b1.gds

# B0 and B1 sign off with B0's hold uncertainty and transition limit
a0_constraints :=
b0_constraints := constraints/b0.sdc
b1_constraints := constraints/b0.sdc

# one openroad session through the flow's make, so that it reads the platform
# files and library lists that the block was built with
view_session = SCP_VIEW_DB=$(abspath $($(1)_db)) SCP_VIEW_DIR=$(abspath $(views)/$(1)) \
	SCP_REVISION_SDC="$($(1)_constraints)" $(3) \
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/views/$(2).tcl \
	LOG_DIR=$(abspath $(views)/$(1)/logs) RUN_LOG_NAME_STEM=$(4)

define revision_views
$(views)/$(1)/scp.gds: $($(1)_gds)
	mkdir -p $$(@D)
	cp $$< $$@

$(views)/$(1)/scp.lef $(views)/$(1)/scp.v $(views)/$(1)/scp_power.v &: $($(1)_db) flow/views/abstract.tcl flow/views/load.tcl
	$$(call view_session,$(1),abstract,,abstract)

$(views)/$(1)/scp_%.spef: $($(1)_db) flow/views/spef.tcl flow/views/load.tcl
	$$(call view_session,$(1),spef,SCP_CORNER=$$*,spef_$$*)

$(views)/$(1)/scp_%.sdc: $(views)/$(1)/scp_slow.spef $(views)/$(1)/scp_fast.spef constraints/%.sdc constraints/common.sdc $($(1)_constraints) flow/views/sdc.tcl flow/views/load.tcl
	$$(call view_session,$(1),sdc,SCP_MODE=$$*,sdc_$$*)

$(views)/$(1)/scp_%.lib: $(views)/$(1)/scp_%.spef constraints/func.sdc constraints/common.sdc $($(1)_constraints) flow/views/model.tcl flow/views/load.tcl
	$$(call view_session,$(1),model,SCP_CORNER=$$* SCP_REVISION=$(1),model_$$*)

$(views)/$(1)/timing/func_%.rpt: $(views)/$(1)/scp_%.spef constraints/func.sdc constraints/common.sdc $($(1)_constraints) flow/views/timing.tcl flow/views/load.tcl
	$$(call view_session,$(1),timing,SCP_MODE=func SCP_CORNER=$$*,timing_func_$$*)

$(views)/$(1)/timing/shift_%.rpt: $(views)/$(1)/scp_%.spef constraints/shift.sdc constraints/common.sdc $($(1)_constraints) flow/views/timing.tcl flow/views/load.tcl
	$$(call view_session,$(1),timing,SCP_MODE=shift SCP_CORNER=$$*,timing_shift_$$*)

$(views)/$(1)/timing/context_%.rpt: $(views)/$(1)/scp_%.lib $(views)/$(1)/scp.lef $(views)/$(1)/scp_func.sdc flow/views/context.tcl flow/views/load.tcl
	$$(call view_session,$(1),context,SCP_CORNER=$$*,context_$$*)

$(views)/$(1)/models.txt: $(views)/$(1)/scp_slow.lib $(views)/$(1)/scp_fast.lib flow/views/check_models.py
	python3 flow/views/check_models.py $$(filter %.lib,$$^) $$@

.PHONY: views-$(1)
views-$(1): $(addprefix $(views)/$(1)/,scp.gds scp.lef scp_slow.spef scp_fast.spef scp_func.sdc scp_shift.sdc \
	scp_slow.lib scp_fast.lib models.txt timing/func_slow.rpt timing/func_fast.rpt timing/shift_slow.rpt timing/shift_fast.rpt \
	timing/context_slow.rpt timing/context_fast.rpt)
endef

# the final databases come from their stages, whose stamps decide whether
# they run again
$(a0_db) $(a0_gds): | final
$(b0_gds): $(b0_db)
$(b1_gds): $(b1_db)

$(foreach revision,a0 b0 b1,$(eval $(call revision_views,$(revision))))

.PHONY: views
views: views-a0 views-b0 views-b1
