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

# $(call top_gate,STAGE,CHECKS[,LEGAL[,FLOW]]) runs the gates in both modes, in the flow FLOW (the
# closed top's by default)
define top_gate
	$(or $(4),$(TOP_FLOW)) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/gate.tcl RUN_LOG_NAME_STEM=gate_$(1)_func \
	  GATE_STAGE=$(1) GATE_SDC=$(TOP_FUNC) GATE_CHECKS='$(2)' GATE_LEGAL=$(or $(3),0)
	$(or $(4),$(TOP_FLOW)) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/gate.tcl RUN_LOG_NAME_STEM=gate_$(1)_shift \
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

# Long wires behind weak drivers (grt_slew.tcl), a stage of its own after the flow's global
# routing: it reads the flow's database, kept as 5_1_1_grt_flow.odb, and writes 5_1_grt.odb, which
# detailed routing reads. The aim and the rise are in ps; grt_slew.tcl gives their reasons.
TOP_GRT_SLEW_AIM = 150
TOP_GRT_SLEW_RISE = 40

define top_grt_slew
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_1_grt_flow.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_PROJECT)/flow/spadefish_smx/grt_slew.tcl RUN_LOG_NAME_STEM=grt_slew \
	  GRT_SLEW_IN=5_1_1_grt_flow GRT_SLEW_AIM=$(TOP_GRT_SLEW_AIM) GRT_SLEW_RISE=$(TOP_GRT_SLEW_RISE)
endef

define top_route
	$(TOP_FLOW) do-5_1_grt
	$(top_grt_slew)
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

# What the swaps leave goes to edits that place cells and route nets (eco_edits.tcl chooses them,
# eco_route.tcl makes them on a fresh read): a driver still over the slew limit takes a larger size
# that brings its net under TOP_ECO_RESIZE_SLEW_AIM percent of the limit, and an endpoint still
# under TOP_ECO_BUFFER_HOLD_MARGIN ps of hold in the flow's view takes a delay cell, at most
# TOP_ECO_BUFFER_LIMIT of them. The flow's view carries 15 ps more hold uncertainty into the tiles
# and 20 ps more from the inputs than sign-off does. Routing that leaves a violation, an unrouted
# net or an error fails the stage, and with it make signoff: no stage falls back to another design.
TOP_ECO_RESIZE_SLEW_AIM = 90
# Run closure-6 gave 74 endpoints under 5 ps a delay cell each; their routing stopped in its second
# pass on a pin without access point, while sign-off read no hold miss on the swaps alone (the
# flow's view then read -1.6 ps at FF). Only endpoints that miss in the flow's view get one now.
TOP_ECO_BUFFER_HOLD_MARGIN = 0
TOP_ECO_BUFFER_LIMIT = 150
# The delay cells that the tree's repair frees, smallest first
TOP_ECO_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
TOP_ECO_ROUTE_END_ITERATION = 20
# Routing starts again at most this many times after stopping on a pin without access point
TOP_ECO_ROUTE_RETRIES = 3
# Only the nets that the edits touch are routed again. Runs closure-6 to closure-9 had one edit, a
# resized driver behind a slew miss (place11096), which the repair after global routing now
# prevents (flow/spadefish_smx/grt_slew.tcl), so the routed ECO of this flow has no edit to route.
# Routing every signal net again (run closure-9: 45,934 nets, 40 minutes) made the design depend
# on that routing finishing within a time-out.
TOP_ECO_ROUTE_ALL = 0
# A guard against a hung router only, far above any recorded time of this session (closure-9's
# routing of every signal net took 40 minutes, and on a slower machine the whole flow ran 2.3
# times as long): at the guard the stage fails.
TOP_ECO_ROUTE_GUARD_SECONDS = 14400

# Port registers more than this many ps after the mean arrival at SS on the extracted wires get
# faster clock buffers (eco_port_skew.tcl), against the limit of 55.5 ps: in trial eco-route-all
# the full routing of the ECO moved port skew by 0.3 ps.
TOP_ECO_PORT_SKEW_AIM = 48

define top_eco
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_PROJECT)/flow/spadefish_smx/eco.tcl \
	  RUN_LOG_NAME_STEM=eco ECO_IN=5_3_fillcell ECO_OUT=5_4_eco ECO_PORT_SKEW_AIM=$(TOP_ECO_PORT_SKEW_AIM) \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(TOP_ECO_SETUP_GUARD) \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_GUARD=$(TOP_ECO_HOLD_GUARD) \
	  ECO_RESIZE_SLEW_AIM=$(TOP_ECO_RESIZE_SLEW_AIM) ECO_BUFFER_HOLD_MARGIN=$(TOP_ECO_BUFFER_HOLD_MARGIN) \
	  ECO_BUFFER_LIMIT=$(TOP_ECO_BUFFER_LIMIT) ECO_HOLD_CELLS='$(TOP_ECO_HOLD_CELLS)'
	rm -f $(TOP_RESULTS)/5_4_eco_routed.odb
	status=0; timeout -k 60 $(TOP_ECO_ROUTE_GUARD_SECONDS) $(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) run \
	    RUN_SCRIPT=$(TOP_PROJECT)/flow/spadefish_smx/eco_route.tcl \
	    RUN_LOG_NAME_STEM=eco_route ECO_OUT=5_4_eco ECO_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_END_ITERATION) \
	    ECO_ROUTE_RETRIES=$(TOP_ECO_ROUTE_RETRIES) ECO_HOLD_CELLS='$(TOP_ECO_HOLD_CELLS)' \
	    ECO_ROUTE_ALL=$(TOP_ECO_ROUTE_ALL) || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "ECO route: stopped by the guard after $(TOP_ECO_ROUTE_GUARD_SECONDS) s; the stage fails (eco_route.log)"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "ECO route: failed with exit code $$status; the stage fails (eco_route.log)"; exit 1; \
	fi
	test -s $(TOP_RESULTS)/5_4_eco_routed.odb
	cp $(TOP_RESULTS)/5_4_eco_routed.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-5_route.sdc
	$(call top_gate,5_route,sdc setup chains placement,1)
endef

# Leakage recovery by Vt swap, a stage of its own on the closed top (5_route to 5_5_vt). The
# signed-off design does not take it in: the recovery starts from that design.
# It reads the recovered tile's views (make tile-recover), and is finished in a flow variant of its
# own (recovered), so that the closed top's 6_final stays as it was signed off.
TOP_TILE_VT = TILE_VIEWS=$(TOP_PROJECT)/build/smx_tile/views_recovered \
  TILE_GDS=$(TOP_PROJECT)/build/smx_tile/results/asap7/smx_tile/recovered/6_final.gds
TOP_VT_FLOW = $(TOP_FLOW) FLOW_VARIANT=recovered $(TOP_TILE_VT)
TOP_VT_RESULTS = $(TOP_WORK)/results/asap7/spadefish_smx/recovered

define top_recover
	$(TOP_FLOW) $(TOP_TILE_VT) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/vt_recover.tcl RUN_LOG_NAME_STEM=vt \
	  VT_IN=5_route VT_OUT=5_5_vt VT_SDC=$(TOP_PROJECT)/flow/spadefish_smx/flow.sdc $(VT_SETTINGS)
	mkdir -p $(TOP_VT_RESULTS)
	cp $(TOP_RESULTS)/5_5_vt.odb $(TOP_VT_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_VT_RESULTS)/5_route.sdc
	$(call top_finish_in,$(TOP_VT_FLOW),$(TOP_VT_RESULTS),$(TOP_WORK)/reports/spadefish_smx_recovered.png)
endef

# $(call top_finish_in,FLOW,RESULTS,PNG) finishes the routed database of a flow variant
define top_finish_in
	$(1) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(1) run RUN_SCRIPT=$(TOP_PROJECT)/flow/spadefish_smx/net_names.tcl RUN_LOG_NAME_STEM=net_names
	$(1) do-6_report elapsed
	$(1) do-gds
	$(call top_gate,6_final,sdc setup chains placement supply,1,$(1))
	$(1) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_6_final REPORT_STAGE=6_final
	$(1) run RUN_SCRIPT=$(TOP_PROJECT)/flow/common/routed_report.tcl \
	  RUN_LOG_NAME_STEM=timing_6_final REPORT_STAGE=6_final
	klayout -zz -rd gds=$(2)/6_final.gds -rd png=$(3) -rd width=600 \
	  -r $(TOP_PROJECT)/flow/common/layout_image.py
endef

define top_finish
	$(call top_finish_in,$(TOP_FLOW),$(TOP_RESULTS),$(TOP_WORK)/reports/spadefish_smx.png)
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

top-recover: | $(TOP_RESULTS)/5_route.odb $(TOP_PROJECT)/build/smx_tile/views_recovered/smx_tile_slow.lib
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
