# Release 1.1: a functional ECO on release 1.0.1's recovered, routed top
#
# The RTL, bench, model and design file of 1.0.1 stay as they are. Their 1.1 versions are made in
# build/eco by applying the patches in eco/ to copies (make eco-sources), and every step of 1.1
# reads those copies.

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_SOURCES = $(TOP_PROJECT)/build/eco
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch $(ECO_DIR)/model.patch $(ECO_DIR)/designs.patch
ECO_CONFIG = signoff/spadefish_smx.v1_1.toml

.PHONY: eco-sources function-eco

# The copies are made anew each time, so that they always follow the committed files and patches
eco-sources:
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model $(ECO_SOURCES)/designs
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model designs $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCES) < $$patch; fi; \
	done

# Sign-off checks of 1.1 that need only the sources: the bench, mutants and coverage of the patched
# copy
function-eco: eco-sources
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/spadefish_smx.v1_1.function

# The four-state reset check and the counters' wrap on the patched copy, with their faults; the
# reset check expects the copy's own ID
reset-x-v1_1: eco-sources
	tests/reset_x/run.sh --sources $(ECO_SOURCES)

reset-x-fault-v1_1: eco-sources
	tests/reset_x/fault.sh --sources $(ECO_SOURCES)

counter-wrap-v1_1: eco-sources
	tests/counter_wrap/run.sh --sources $(ECO_SOURCES)

counter-wrap-fault-v1_1: eco-sources
	tests/counter_wrap/fault.sh --sources $(ECO_SOURCES)

# Synthesis of the patched RTL with 1.0.1's settings, on the recovered tile's views, in a work
# folder of its own (RTL_DIR, which the top's config.mk names its files by, points at the copy).
# Only the netlist is used: it is files.synth of 1.1, and eco/patch_netlist.py
# takes the new and changed logic from it.
ECO_SYNTH_WORK = $(TOP_PROJECT)/build/spadefish_smx_v1_1
ECO_SYNTH_RESULTS = $(ECO_SYNTH_WORK)/results/asap7/spadefish_smx/base
.PHONY: eco-synth
eco-synth: eco-sources
	rm -rf $(ECO_SYNTH_WORK)
	$(call orfs,$(TOP_CONFIG),$(ECO_SYNTH_WORK)) $(TOP_TILE_VT) RTL_DIR=$(ECO_SOURCES)/rtl do-yosys
	grep -c DFF $(ECO_SYNTH_RESULTS)/1_2_yosys.v

# The patch: new registers, changed endpoints and the gates behind them (eco/cone_diff.py)
ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=v1_1 $(TOP_TILE_VT)
ECO_RESULTS = $(TOP_WORK)/results/asap7/spadefish_smx/v1_1
ECO_REPORTS = $(TOP_WORK)/reports/asap7/spadefish_smx/v1_1
ECO_LOGS = $(TOP_WORK)/logs/asap7/spadefish_smx/v1_1
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*))

.PHONY: eco-diff eco-route eco-timing eco-finish eco

eco-diff:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	python3 $(ECO_DIR)/cone_diff.py --top spadefish_smx \
	  --old $(TOP_RESULTS)/1_2_yosys.v --new $(ECO_SYNTH_RESULTS)/1_2_yosys.v \
	  --lef $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_128x64.lef $(TILE_VT_VIEWS)/smx_tile.lef \
	  --liberty $(ECO_LIBERTY) --out $(ECO_RESULTS)/eco_patch.json | tee $(ECO_REPORTS)/cone_diff.txt

# Patch and routing in one session on a copy of 1.0.1's recovered top (eco/patch_database.tcl),
# pinned to the top's routing thread count, and the finish as for the recovered top. A failure of
# the session, a routing miss or the guard fails the stage.
ECO_ROUTE_END_ITERATION = 20
# A copied gate further than this from its tap on an old net reads it through a buffer of its own
ECO_TAP_REACH = 20
ECO_ROUTE_GUARD_SECONDS = 14400

eco-route: | $(TOP_VT_RESULTS)/6_final.odb
	test -s $(ECO_RESULTS)/eco_patch.json
	cp $(TOP_VT_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(TOP_VT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	rm -f $(ECO_RESULTS)/5_1_eco_routed.odb $(ECO_RESULTS)/5_route.odb
	status=0; timeout -k 60 $(ECO_ROUTE_GUARD_SECONDS) $(ECO_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) run \
	    RUN_SCRIPT=$(ECO_DIR)/patch_database.tcl RUN_LOG_NAME_STEM=eco_patch \
	    ECO_IN=6_0_start ECO_PATCH=$(ECO_RESULTS)/eco_patch.json ECO_PREFIX=eco11 \
	    ECO_RECORD=$(ECO_REPORTS)/eco_record.txt ECO_PATCHED=5_0_patched ECO_OUT=5_1_eco_routed \
	    ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_TAP_REACH=$(ECO_TAP_REACH) || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "ECO patch: stopped by the guard after $(ECO_ROUTE_GUARD_SECONDS) s; the stage fails (eco_patch.log)"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "ECO patch: failed with exit code $$status; the stage fails (eco_patch.log)"; exit 1; \
	fi
	test -s $(ECO_RESULTS)/5_1_eco_routed.odb
	cp $(TOP_VT_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_1_eco_routed.sdc
	grep -E '^ECO (patch|route)|Number of violations|DRT-1231' $(ECO_LOGS)/eco_patch.log
	python3 $(ECO_DIR)/chain_record.py $(TOP_REPORTS)/scan_chains.txt $(ECO_REPORTS)/eco_record.txt \
	  $(ECO_REPORTS)/scan_chains.txt

# Setup on the routed ECO by faster flavours of its own cells alone (eco/eco_timing.tcl), with the
# closed top's ECO margins: a path under 5 ps swaps, and a swap keeps 15 ps of hold on its cell
ECO_CELLS = eco11_* u_reg_file.duplicate* u_score_input.dup_addr*

eco-timing: | $(ECO_RESULTS)/5_1_eco_routed.odb
	rm -f $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(ECO_DIR)/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing \
	  ECO_IN=5_1_eco_routed ECO_OUT=5_route ECO_CELLS='$(ECO_CELLS)' \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_GUARD=$(TOP_ECO_HOLD_GUARD)
	test -s $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_1_eco_routed.sdc $(ECO_RESULTS)/5_route.sdc
	grep -E '^ECO timing|^ECO_timing' $(ECO_LOGS)/eco_timing.log

# The finish as for the recovered top, and the nets that differ from 1.0.1's, by cause
eco-finish: | $(ECO_RESULTS)/5_route.odb
	$(call top_finish_in,$(ECO_FLOW),$(ECO_RESULTS),$(TOP_WORK)/reports/spadefish_smx_v1_1.png)
	python3 $(ECO_DIR)/net_changes.py $(TOP_VT_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	  $(ECO_REPORTS)/eco_record.txt > $(ECO_REPORTS)/net_changes.txt
	tail -n 1 $(ECO_REPORTS)/net_changes.txt

eco: eco-synth eco-diff eco-route eco-timing eco-finish

# Sign-off of 1.1, its hand-off views and the project's own checks on it
ECO_HANDOFF = build/handoff_v1_1
ECO_SIGNOFF = build/signoff/spadefish_smx.v1_1
ECO_STEPS = handoff-v1_1 signoff-v1_1 floorplan-check-v1_1 flat-timing-v1_1 scan-shift-v1_1 vt-mix-v1_1 leakage-v1_1 reset-x-v1_1 reset-x-fault-v1_1 counter-wrap-v1_1 counter-wrap-fault-v1_1

.PHONY: $(ECO_STEPS) handoff-v1_1-commit release-v1_1 signoff-eco

handoff-v1_1: | $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_HANDOFF)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/routed_views.tcl RUN_LOG_NAME_STEM=views_$${mode}_$$corner \
	      VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_STAGE=6_final VIEW_DIR=$(CURDIR)/$(ECO_HANDOFF); \
	  done; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(ECO_HANDOFF)/spadefish_smx.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_HANDOFF)/spadefish_smx.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_HANDOFF)/spadefish_smx.spef
	cp flow/spadefish_smx/func.sdc $(ECO_HANDOFF)/spadefish_smx_func.sdc
	cp flow/spadefish_smx/shift.sdc $(ECO_HANDOFF)/spadefish_smx_shift.sdc
	ls -l $(ECO_HANDOFF)

handoff-v1_1-commit: | $(ECO_HANDOFF)/spadefish_smx.lef
	mkdir -p handoff/v1_1
	cp $(ECO_HANDOFF)/spadefish_smx.lef $(ECO_HANDOFF)/spadefish_smx_*.lib handoff/v1_1/

signoff-v1_1: | $(ECO_RESULTS)/6_final.odb
	mkdir -p build/signoff
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_TOP_CORES) --record --out $(ECO_SIGNOFF) 2>&1 \
	  | tee $(ECO_SIGNOFF).log; \
	exit $${PIPESTATUS[0]}

floorplan-check-v1_1: | $(ECO_RESULTS)/6_final.odb
	$(call top_floorplan_check,$(ECO_RESULTS)/6_final.odb)

flat-timing-v1_1:
	$(call flat_timing,$(ECO_SIGNOFF),build/signoff/smx_tile.recovered,flat_v1_1)

scan-shift-v1_1:
	tests/scan/run.sh spadefish_smx $(ECO_RESULTS)/6_final.v $(TILE_VT_RESULTS)/6_final.v

vt-mix-v1_1:
	$(call vt_mix,$(TILE_VT_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.odb,1)

leakage-v1_1:
	$(call leakage,$(TILE_VT_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.odb,$(TILE_VT_VIEWS)/smx_tile_typical.lib,_v1_1)

release-v1_1:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_TOP_CORES) --release --out build/signoff/release_spadefish_smx.v1_1 2>&1 \
	  | tee build/signoff/release_spadefish_smx.v1_1.log; \
	exit $${PIPESTATUS[0]}

# Release 1.1 from 1.0.1's recovered top: the ECO's stages, then every step above, each run even
# when one before it failed; the target fails at the end if any failed
signoff-eco:
	failed=""; \
	$(MAKE) --no-print-directory eco || failed="$$failed eco"; \
	for step in $(ECO_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed steps:$$failed"; exit 1; fi; \
	echo "make signoff-eco: every step passed"

# The patch finder on a small case: of two registers whose gates are mapped anew, only the one
# whose function changed counts, and the new register is found; a netlist it cannot read fails
CONE_CASE = tests/cases/cone_diff
CONE_ARGS = --top top --lef $(KIT_LEF)/fakeram_256x128.lef --liberty $(ECO_LIBERTY)

.PHONY: cone-diff-fault
cone-diff-fault:
	mkdir -p build
	python3 $(ECO_DIR)/cone_diff.py $(CONE_ARGS) --old $(CONE_CASE)/old.v --new $(CONE_CASE)/new.v \
	  --out build/cone_diff_case.json > build/cone_diff_case.txt
	grep '^cone_diff: changed' build/cone_diff_case.txt | diff - <(echo 'cone_diff: changed b_reg/D')
	grep '^cone_diff: added' build/cone_diff_case.txt | diff - <(echo 'cone_diff: added c_reg (DFFHQNx1_ASAP7_75t_L)')
	! python3 $(ECO_DIR)/cone_diff.py $(CONE_ARGS) --old $(CONE_CASE)/old.v --new $(CONE_CASE)/bad.v \
	  --out build/cone_diff_bad.json \
	  | sed 's/^cone_diff: FAIL /on a netlist that it cannot read the patch finder failed: /'
