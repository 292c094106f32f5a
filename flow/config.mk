export DESIGN_NAME = scp
export DESIGN_NICKNAME = scp
export PLATFORM = asap7

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
hooks := $(project)/flow/hooks
export SCP_FLOW = $(project)/flow

# sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(project)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(project)/constraints/flow.sdc
export SCP_FLOW_SDC = $(SDC_FILE)

# macros
macro_names = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(macro_names),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(macro_names),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# libraries: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan: outline, pins and macro places come from flow/floorplan.py
plan := $(WORK_HOME)/plan
-include $(plan)/outline.mk
export POST_FLOORPLAN_TCL = $(hooks)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(plan)/macros.tcl
export TAPCELL_TCL = $(hooks)/tapcell.tcl
export PDN_TCL = $(project)/flow/pdn.tcl

# placement
# 0.56 rather than 0.62: the router's violations a 10 um tile rise with the
# tile's cell and pin density (route-11), and at 0.56 tiles at 70 to 80% of
# their free area fell from 12 to 1 (density-01); run signoff-02 routed at it
# in 47.8 minutes of passes and met setup after the tree's and the global
# route's repairs, which took back the 32 ps of placed slack it lost.
export PLACE_DENSITY = 0.56
# The placer's routability mode estimated 1.02 against its 1.01 target on the
# split multiplier, inflated cells in eleven rounds and spread the intake,
# decode and stall logic over the die: placed WNS -300 ps (run place-07)
# against +10 ps without it (run place-08). Congestion is judged at global
# routing instead, with the layer adjustments set there.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_IO_PLACEMENT_TCL = $(plan)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(project)/flow/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(project)/flow/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(hooks)/global_place.tcl
export SCP_SCAN_REPORT = $(WORK_HOME)/reports/scan

# clock tree: port budgets follow the tree, so the constraints are read again
# before timing repair
export PRE_CTS_TCL = $(hooks)/pre_cts.tcl
# The tree builder hangs the clock gates on a tree of their own, which it
# clustered four to a buffer over up to 84 um, and balances it against the
# register tree only at the root; smaller gate clusters and larger register
# clusters took the spread of the leaf arrivals from 41 to 35 ps at placement
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 25 \
  -buf_list BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(hooks)/cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(hooks)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(hooks)/global_route_repair.tcl
# The stock router runs to its end (DETAILED_ROUTE_END_ITERATION unset). A
# router stopped after two passes left 2,207 violations, which a reroute with
# every other wire held as a special wire could not clear: that reroute does
# not see some rules against the held wires (route-10).
# timing repair after global routing takes the worst 5% of the failing
# endpoints; repairing all of them ran on without moving the worst slack
export TNS_END_PERCENT = 5
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(hooks)/final_report.tcl
