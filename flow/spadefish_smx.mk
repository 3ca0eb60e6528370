# spadefish_smx, the top level, through the flow with its gates
# Each stage starts from the database that the stage before it saved.

TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(TOP_PROJECT)/flow/common/orfs.mk

TOP_CONFIG = $(TOP_PROJECT)/flow/spadefish_smx/config.mk
TOP_WORK = $(TOP_PROJECT)/build/spadefish_smx
TOP_RESULTS = $(TOP_WORK)/results/asap7/spadefish_smx/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/spadefish_smx/base
TOP_FLOW = $(call orfs,$(TOP_CONFIG),$(TOP_WORK))
TOP_FUNC = $(TOP_PROJECT)/flow/spadefish_smx/func.sdc
TOP_SHIFT = $(TOP_PROJECT)/flow/spadefish_smx/shift.sdc

define top_gate
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/gate.tcl RUN_LOG_NAME_STEM=gate_$(1)_func \
	  GATE_STAGE=$(1) GATE_SDC=$(TOP_FUNC) GATE_CHECKS='$(2)' GATE_LEGAL=$(or $(3),0)
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/gate.tcl RUN_LOG_NAME_STEM=gate_$(1)_shift \
	  GATE_STAGE=$(1) GATE_SDC=$(TOP_SHIFT) GATE_CHECKS=sdc
endef

define top_macros
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_PROJECT)/flow/spadefish_smx/macros.tcl RUN_LOG_NAME_STEM=macros_$(1) \
	  GATE_STAGE=$(1)
endef

define top_synth
	$(TOP_FLOW) do-yosys do-1_synth
	$(call top_gate,1_synth,sdc setup)
	cat $(TOP_REPORTS)/synth_cells.txt
endef

define top_floorplan
	$(TOP_FLOW) do-floorplan
	$(call top_gate,2_floorplan,sdc setup placement supply)
	$(call top_macros,2_floorplan)
endef

define top_place
	$(TOP_FLOW) do-place
	$(call top_gate,3_place,sdc setup chains placement supply,1)
	$(call top_macros,3_place)
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_3_place REPORT_STAGE=3_place
	QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(TOP_RESULTS)/3_place.odb \
	  IMAGE_FILE=$(TOP_WORK)/reports/spadefish_smx_place.png \
	  openroad -gui -no_splash -threads $(ORFS_CORES) $(TOP_PROJECT)/flow/spadefish_smx/image.tcl
	test -s $(TOP_WORK)/reports/spadefish_smx_place.png
endef

# Clock tree, with its latency and skew on record
define top_cts
	$(TOP_FLOW) do-cts
	$(call top_gate,4_cts,sdc setup chains placement supply,1)
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_4_cts REPORT_STAGE=4_cts
endef

# Detailed routing is pinned to its own thread count, so that it repeats.
TOP_ROUTE_CORES = 14

define top_route
	$(TOP_FLOW) do-5_1_grt
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route
	$(TOP_FLOW) do-5_3_fillcell
	$(top_eco)
endef

# Slew and hold ECO on the routed and filled database (5_3_fillcell to 5_4_eco) by Vt swaps,
# which becomes 5_route for the final stage. A hold swap keeps at least TOP_ECO_SETUP_GUARD ps of
# setup slack on the cell it slows.
TOP_ECO_HOLD_MARGIN = 10
TOP_ECO_SETUP_GUARD = 50
# A setup swap to a faster flavour on a path under TOP_ECO_SETUP_MARGIN ps keeps at least
# TOP_ECO_HOLD_GUARD ps of hold slack on the cell it speeds up. In run closure-2 sign-off read
# hold 4.9 ps short at FF on 23 paths into the output bank, where the flow's own extraction read
# no path worse than -0.6 ps, so the hold margin is 10 ps.
TOP_ECO_SETUP_MARGIN = 5
TOP_ECO_HOLD_GUARD = 15

define top_eco
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_PROJECT)/flow/spadefish_smx/eco.tcl \
	  RUN_LOG_NAME_STEM=eco ECO_IN=5_3_fillcell ECO_OUT=5_4_eco \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(TOP_ECO_SETUP_GUARD) \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_GUARD=$(TOP_ECO_HOLD_GUARD)
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-5_route.sdc
	$(call top_gate,5_route,sdc setup chains placement,1)
endef

# Leakage recovery by Vt swap, a stage of its own on the closed top (5_route to 5_5_vt). The
# signed-off design does not take it in: the recovery starts from that design.
define top_recover
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/vt_recover.tcl RUN_LOG_NAME_STEM=vt \
	  VT_IN=5_route VT_OUT=5_5_vt VT_SDC=$(TOP_PROJECT)/flow/spadefish_smx/flow.sdc $(VT_SETTINGS)
endef

define top_finish
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_PROJECT)/flow/spadefish_smx/net_names.tcl RUN_LOG_NAME_STEM=net_names
	$(TOP_FLOW) do-6_report elapsed
	$(TOP_FLOW) do-gds
	$(call top_gate,6_final,sdc setup chains placement supply,1)
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_6_final REPORT_STAGE=6_final
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/routed_report.tcl \
	  RUN_LOG_NAME_STEM=timing_6_final REPORT_STAGE=6_final
	klayout -zz -rd gds=$(TOP_RESULTS)/6_final.gds -rd png=$(TOP_WORK)/reports/spadefish_smx.png -rd width=600 \
	  -r $(TOP_PROJECT)/flow/common/layout_image.py
endef

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-recover top-eco top-finish

top: top-place top-cts top-route top-finish

top-synth:
	$(top_synth)

top-floorplan: | $(TOP_RESULTS)/1_synth.odb
	$(top_floorplan)

top-place: | $(TOP_RESULTS)/2_floorplan.odb
	$(top_place)

# The top reads the tile's routed views
$(TOP_RESULTS)/1_synth.odb: | $(TOP_PROJECT)/build/smx_tile/views/smx_tile_slow.lib
	$(top_synth)

$(TOP_RESULTS)/2_floorplan.odb: | $(TOP_RESULTS)/1_synth.odb
	$(top_floorplan)

top-cts: | $(TOP_RESULTS)/3_place.odb
	$(top_cts)

top-route: | $(TOP_RESULTS)/4_cts.odb
	$(top_route)

top-recover: | $(TOP_RESULTS)/5_route.odb
	$(top_recover)

top-eco: | $(TOP_RESULTS)/5_3_fillcell.odb
	$(top_eco)

top-finish: | $(TOP_RESULTS)/5_route.odb
	$(top_finish)

$(TOP_RESULTS)/3_place.odb: | $(TOP_RESULTS)/2_floorplan.odb
	$(top_place)

$(TOP_RESULTS)/4_cts.odb: | $(TOP_RESULTS)/3_place.odb
	$(top_cts)

$(TOP_RESULTS)/5_route.odb: | $(TOP_RESULTS)/4_cts.odb
	$(top_route)

$(TOP_RESULTS)/6_final.odb: | $(TOP_RESULTS)/5_route.odb
	$(top_finish)
