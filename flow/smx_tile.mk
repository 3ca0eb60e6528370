# smx_tile: synthesis to GDS, the flow gates, and the views for the top.
# Each stage target starts from the saved database of the stage before, and makes that
# one first only if it is missing.

TILE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(TILE_PROJECT)/flow/common/orfs.mk

TILE_CONFIG = $(TILE_PROJECT)/flow/smx_tile/config.mk
TILE_WORK = $(TILE_PROJECT)/build/smx_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/smx_tile/base
TILE_REPORTS = $(TILE_WORK)/reports/asap7/smx_tile/base
TILE_FLOW = $(call orfs,$(TILE_CONFIG),$(TILE_WORK))
TILE_FUNC = $(TILE_PROJECT)/flow/smx_tile/func.sdc
TILE_SHIFT = $(TILE_PROJECT)/flow/smx_tile/shift.sdc

# $(call tile_gate,STAGE,CHECKS[,LEGAL[,FLOW]]) runs the gates in both modes, in the flow FLOW
# (the closed tile's by default)
define tile_gate
	$(or $(4),$(TILE_FLOW)) run RUN_SCRIPT=$(TILE_PROJECT)/flow/common/gate.tcl RUN_LOG_NAME_STEM=gate_$(1)_func \
	  GATE_STAGE=$(1) GATE_SDC=$(TILE_FUNC) GATE_CHECKS='$(2)' GATE_LEGAL=$(or $(3),0)
	$(or $(4),$(TILE_FLOW)) run RUN_SCRIPT=$(TILE_PROJECT)/flow/common/gate.tcl RUN_LOG_NAME_STEM=gate_$(1)_shift \
	  GATE_STAGE=$(1) GATE_SDC=$(TILE_SHIFT) GATE_CHECKS=sdc
endef

define tile_synth
	$(TILE_FLOW) do-yosys do-1_synth
	$(call tile_gate,1_synth,sdc setup)
	cat $(TILE_REPORTS)/synth_cells.txt
endef

define tile_floorplan
	$(TILE_FLOW) do-floorplan
	$(call tile_gate,2_floorplan,sdc setup placement supply)
endef

define tile_global_place
	$(TILE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call tile_gate,3_3_place_gp,sdc setup chains placement supply)
endef

define tile_place
	$(TILE_FLOW) do-place
	$(call tile_gate,3_place,sdc setup chains placement supply,1)
	$(TILE_FLOW) run RUN_SCRIPT=$(TILE_PROJECT)/flow/common/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_3_place REPORT_STAGE=3_place
endef

# Clock tree, with the tree's latency and skew on record
define tile_cts
	$(TILE_FLOW) do-cts
	$(call tile_gate,4_cts,sdc setup chains placement supply,1)
	$(TILE_FLOW) run RUN_SCRIPT=$(TILE_PROJECT)/flow/common/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_4_cts REPORT_STAGE=4_cts
endef

# Detailed routing is pinned to its own thread count, so that it repeats.
TILE_ROUTE_CORES = 12

define tile_route
	$(TILE_FLOW) do-5_1_grt
	$(TILE_FLOW) NUM_CORES=$(TILE_ROUTE_CORES) do-5_2_route
	$(TILE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call tile_gate,5_route,sdc setup chains placement,1)
endef

# Leakage recovery by Vt swap, a stage of its own on the closed tile (5_route to 5_5_vt). The
# signed-off design does not take it in: the recovery starts from that design.
# The recovered tile is finished in a flow variant of its own (recovered), whose 5_route is the
# swapped database, so that the closed tile's 6_final and views stay as they were signed off.
TILE_VT_FLOW = $(TILE_FLOW) FLOW_VARIANT=recovered
TILE_VT_RESULTS = $(TILE_WORK)/results/asap7/smx_tile/recovered
TILE_VT_VIEWS = $(TILE_WORK)/views_recovered

define tile_recover
	$(TILE_FLOW) run RUN_SCRIPT=$(TILE_PROJECT)/flow/common/vt_recover.tcl RUN_LOG_NAME_STEM=vt \
	  VT_IN=5_route VT_OUT=5_5_vt $(VT_SETTINGS)
	mkdir -p $(TILE_VT_RESULTS)
	cp $(TILE_RESULTS)/5_5_vt.odb $(TILE_VT_RESULTS)/5_route.odb
	cp $(TILE_RESULTS)/5_route.sdc $(TILE_VT_RESULTS)/5_route.sdc
	$(call tile_finish_in,$(TILE_VT_FLOW),$(TILE_VT_RESULTS),$(TILE_WORK)/reports/smx_tile_recovered.png)
	$(call tile_views_in,$(TILE_VT_FLOW),$(TILE_VT_VIEWS))
endef

# Fill and the last repair buffers join the supplies only in the final stage, so the
# supply gate waits for it.
# $(call tile_finish_in,FLOW,RESULTS,PNG) finishes the routed database of a flow variant
define tile_finish_in
	$(1) do-finish
	$(1) do-gds
	$(call tile_gate,6_final,sdc setup chains placement supply,1,$(1))
	$(1) run RUN_SCRIPT=$(TILE_PROJECT)/flow/common/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_6_final REPORT_STAGE=6_final
	$(1) run RUN_SCRIPT=$(TILE_PROJECT)/flow/common/routed_report.tcl \
	  RUN_LOG_NAME_STEM=timing_6_final REPORT_STAGE=6_final
	klayout -zz -rd gds=$(2)/6_final.gds -rd png=$(3) -rd width=600 \
	  -r $(TILE_PROJECT)/flow/common/layout_image.py
endef

define tile_finish
	$(call tile_finish_in,$(TILE_FLOW),$(TILE_RESULTS),$(TILE_WORK)/reports/smx_tile.png)
endef

# $(call tile_view,CORNER[,FLOW,DIR]) writes one corner's model, and the LEF with the slow one,
# each corner in a session of its own
define tile_view
	$(or $(2),$(TILE_FLOW)) run RUN_SCRIPT=$(TILE_PROJECT)/flow/common/routed_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	  VIEW_CORNER=$(1) VIEW_STAGE=6_final VIEW_DIR=$(or $(3),$(TILE_WORK)/views)
endef

define tile_views_in
	$(call tile_view,slow,$(1),$(2))
	$(call tile_view,typical,$(1),$(2))
	$(call tile_view,fast,$(1),$(2))
endef

define tile_views
	$(call tile_views_in,$(TILE_FLOW),$(TILE_WORK)/views)
endef

.PHONY: tile tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-route tile-recover tile-recover-fault tile-finish tile-views tile-clean

tile: tile-place tile-cts tile-route tile-finish tile-views

tile-synth:
	$(tile_synth)

tile-floorplan: | $(TILE_RESULTS)/1_synth.odb
	$(tile_floorplan)

tile-gpl: | $(TILE_RESULTS)/2_floorplan.odb
	$(tile_global_place)

tile-place: | $(TILE_RESULTS)/2_floorplan.odb
	$(tile_place)

tile-cts: | $(TILE_RESULTS)/3_place.odb
	$(tile_cts)

tile-route: | $(TILE_RESULTS)/4_cts.odb
	$(tile_route)

tile-recover: | $(TILE_RESULTS)/5_route.odb
	$(tile_recover)

# The recovery handed a database that does not exist must fail
tile-recover-fault:
	! $(TILE_FLOW) run RUN_SCRIPT=$(TILE_PROJECT)/flow/common/vt_recover.tcl RUN_LOG_NAME_STEM=vt_fault \
	  VT_IN=no_such VT_OUT=5_5_vt_fault $(VT_SETTINGS)

tile-finish: | $(TILE_RESULTS)/5_route.odb
	$(tile_finish)

tile-views: | $(TILE_RESULTS)/6_final.odb
	$(tile_views)

$(TILE_RESULTS)/1_synth.odb:
	$(tile_synth)

$(TILE_RESULTS)/2_floorplan.odb: | $(TILE_RESULTS)/1_synth.odb
	$(tile_floorplan)

$(TILE_RESULTS)/3_place.odb: | $(TILE_RESULTS)/2_floorplan.odb
	$(tile_place)

$(TILE_RESULTS)/4_cts.odb: | $(TILE_RESULTS)/3_place.odb
	$(tile_cts)

$(TILE_RESULTS)/5_route.odb: | $(TILE_RESULTS)/4_cts.odb
	$(tile_route)

$(TILE_RESULTS)/6_final.odb: | $(TILE_RESULTS)/5_route.odb
	$(tile_finish)

tile-clean:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects $(TILE_WORK)/views \
	  $(TILE_WORK)/views_recovered

$(TILE_WORK)/views/smx_tile_slow.lib: | $(TILE_RESULTS)/6_final.odb
	$(tile_views)

$(TILE_VT_VIEWS)/smx_tile_slow.lib: | $(TILE_RESULTS)/5_route.odb
	$(tile_recover)
