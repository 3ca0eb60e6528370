# Spadefish-SMX: checks, flow and hand-off views
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 4
export NUM_CORES
SIGNOFF_CORES ?= 8
# The top's full run has the machine to itself
SIGNOFF_TOP_CORES ?= 14
.DEFAULT_GOAL := check

include flow/smx_tile.mk
include flow/spadefish_smx.mk
include eco/eco.mk

.PHONY: check model-test reset-x reset-x-fault counter-wrap counter-wrap-fault function-tile function-top early-tile early-views early-top floorplan-check floorplan-check-fault

# CI: every landing
check: model-test reset-x reset-x-fault reset-x-fault-unplanted counter-wrap counter-wrap-fault counter-wrap-fault-unbuilt reset-x-v1_1 reset-x-fault-v1_1 counter-wrap-v1_1 counter-wrap-fault-v1_1 readout-gap-fault readout-gap-fault-unplanted readout-gap-fault-v1_1 gds-summary-fault hold-buffers-fault compare-runs-fault function-tile function-top function-eco cone-diff-fault tile-gpl early-tile early-top floorplan-check-fault floorplan-check floorplan-check-early-top floorplan-check-top-fault

model-test:
	python3 model/test_model.py

# Four-state simulation in Icarus: no control output is unknown after either reset. With a
# planted fault that leaves p_valid unknown the same check must run and fail on p_valid; a fault
# that cannot be planted, or a bench that does not build, fails the fault case.
reset-x:
	tests/reset_x/run.sh

reset-x-fault:
	tests/reset_x/fault.sh

# The fault case on a copy of the RTL whose p_valid_q has no reset to remove must fail for that
# reason. The copy's design file is pointed at its own RTL.
RESET_X_UNPLANTED = build/reset_x_unplanted

.PHONY: reset-x-fault-unplanted counter-wrap-fault-unbuilt
reset-x-fault-unplanted:
	rm -rf $(RESET_X_UNPLANTED)
	mkdir -p $(RESET_X_UNPLANTED)
	cp -r rtl tb designs $(RESET_X_UNPLANTED)/
	sed -i '/p_valid_q <= 1.b0;/d' $(RESET_X_UNPLANTED)/rtl/smx_p_output.sv
	sed -i 's|"rtl/|"$(RESET_X_UNPLANTED)/rtl/|' $(RESET_X_UNPLANTED)/designs/spadefish_smx.json
	! tests/reset_x/fault.sh --sources $(RESET_X_UNPLANTED) > $(RESET_X_UNPLANTED)/fault.log
	cat $(RESET_X_UNPLANTED)/fault.log
	grep '^reset_x fault: FAIL the run exited 2: fault: the reset of p_valid_q was not found' $(RESET_X_UNPLANTED)/fault.log \
	  | sed 's/^reset_x fault: FAIL /with no fault to plant the fault case failed: /'

# The 32-bit counters preloaded near their wrap by the bench, on the RTL. With the expected
# STALL_CYCLES one too high the same run must build, run and fail on STALL_CYCLES.
counter-wrap:
	tests/counter_wrap/run.sh

counter-wrap-fault:
	tests/counter_wrap/fault.sh

# The fault case on a copy of the RTL that Verilator cannot parse must fail for that reason
COUNTER_WRAP_UNBUILT = build/counter_wrap_unbuilt

counter-wrap-fault-unbuilt:
	rm -rf $(COUNTER_WRAP_UNBUILT)
	mkdir -p $(COUNTER_WRAP_UNBUILT)
	cp -r rtl tb designs $(COUNTER_WRAP_UNBUILT)/
	echo 'module smx_unfinished (' >> $(COUNTER_WRAP_UNBUILT)/rtl/spadefish_smx.sv
	sed -i 's|"rtl/|"$(COUNTER_WRAP_UNBUILT)/rtl/|' $(COUNTER_WRAP_UNBUILT)/designs/spadefish_smx.json
	! tests/counter_wrap/fault.sh --sources $(COUNTER_WRAP_UNBUILT) > $(COUNTER_WRAP_UNBUILT)/fault.log
	cat $(COUNTER_WRAP_UNBUILT)/fault.log
	grep '^counter_wrap fault: FAIL the run exited 2: counter_wrap: Verilator failed to build' $(COUNTER_WRAP_UNBUILT)/fault.log \
	  | sed 's/^counter_wrap fault: FAIL /with a bench that does not build the fault case failed: /'

# The top bench's readout-gap check (no gap between the words of a statistics readout) on a copy
# of the RTL whose readout counts its occupancy two too high: the workload run must build, run and
# fail on a readout gap. A fault that cannot be planted, or a bench that does not build, fails the
# fault case.
.PHONY: readout-gap-fault readout-gap-fault-unplanted readout-gap-fault-v1_1
readout-gap-fault:
	tests/readout_gap/fault.sh

# The fault case on a copy of the RTL whose occupancy line is written another way must fail for
# that reason. The copy's design file is pointed at its own RTL.
READOUT_GAP_UNPLANTED = build/readout_gap_unplanted

readout-gap-fault-unplanted:
	rm -rf $(READOUT_GAP_UNPLANTED)
	mkdir -p $(READOUT_GAP_UNPLANTED)
	cp -r rtl tb designs $(READOUT_GAP_UNPLANTED)/
	sed -i 's/assign occupancy = {1.b0, stat_valid} + skid_count/assign occupancy = skid_count + {1'"'"'b0, stat_valid}/' \
	  $(READOUT_GAP_UNPLANTED)/rtl/smx_row_stats.sv
	sed -i 's|"rtl/|"$(READOUT_GAP_UNPLANTED)/rtl/|' $(READOUT_GAP_UNPLANTED)/designs/spadefish_smx.json
	! tests/readout_gap/fault.sh --sources $(READOUT_GAP_UNPLANTED) > $(READOUT_GAP_UNPLANTED)/fault.log
	cat $(READOUT_GAP_UNPLANTED)/fault.log
	grep '^readout_gap fault: FAIL fault: the occupancy line of smx_row_stats was not found' $(READOUT_GAP_UNPLANTED)/fault.log \
	  | sed 's/^readout_gap fault: FAIL /with no fault to plant the fault case failed: /'

# The same on release 1.1's patched copy, with its own bench
readout-gap-fault-v1_1: eco-sources
	tests/readout_gap/fault.sh --sources $(ECO_SOURCES)

function-tile:
	signoff run signoff/smx_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/smx_tile.function

function-top:
	signoff run signoff/spadefish_smx.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/spadefish_smx.function

# Constraints and taps before routing
early-tile: | $(TILE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/smx_tile.toml -j $(SIGNOFF_CORES) --early $(TILE_RESULTS)/3_3_place_gp.odb

# The top's synthesis here reads tile views written from the tile's global placement, so that
# CI needs no routed tile. Its results go to a folder of their own.
EARLY_VIEWS = $(TILE_WORK)/early_views
EARLY_TOP_WORK = $(CURDIR)/build/spadefish_smx_early

early-views: | $(TILE_RESULTS)/3_3_place_gp.odb
	for corner in slow typical fast; do \
	  $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=early_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_STAGE=3_3_place_gp VIEW_DIR=$(EARLY_VIEWS); \
	done

early-top: early-views
	$(MAKE) top-synth TILE_VIEWS=$(EARLY_VIEWS) TOP_WORK=$(EARLY_TOP_WORK)
	signoff run signoff/spadefish_smx.toml -j $(SIGNOFF_CORES) --early $(EARLY_TOP_WORK)/results/asap7/spadefish_smx/base/1_2_yosys.v

# Floorplan and scan targets of the placed tile
CHECK_TILE = CHECK_LEVEL=smx_tile CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb \
  CHECK_SYNTH_AREA=$$(sed -n 's/.*Chip area for module .\\smx_tile.: //p' $(TILE_REPORTS)/synth_stat.txt)

floorplan-check: | $(TILE_RESULTS)/3_3_place_gp.odb
	$(CHECK_TILE) CHECK_CONFIG=flow/smx_tile/config.mk openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The same check on a settings file that routes above M5 must fail
floorplan-check-fault: | $(TILE_RESULTS)/3_3_place_gp.odb
	sed 's/^export MAX_ROUTING_LAYER = M5/export MAX_ROUTING_LAYER = M6/' flow/smx_tile/config.mk > build/fault_config.mk
	! $(CHECK_TILE) CHECK_CONFIG=build/fault_config.mk openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	  | sed 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/on the bad settings file the check gave \1 passes and \2 failures/'

# Floorplan and scan targets of the top, on each placed top that make signoff builds, and in CI on
# the top's global placement on the early tile views
CHECK_TOP = CHECK_LEVEL=spadefish_smx CHECK_CONFIG=flow/spadefish_smx/config.mk
top_floorplan_check = $(CHECK_TOP) CHECK_ODB=$(1) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: floorplan-check-top floorplan-check-recovered early-top-gpl floorplan-check-early-top floorplan-check-top-fault

floorplan-check-top: | $(TOP_RESULTS)/6_final.odb
	$(call top_floorplan_check,$(TOP_RESULTS)/6_final.odb)

floorplan-check-recovered: | $(TOP_VT_RESULTS)/6_final.odb
	$(call top_floorplan_check,$(TOP_VT_RESULTS)/6_final.odb)

EARLY_TOP_RESULTS = $(EARLY_TOP_WORK)/results/asap7/spadefish_smx/base

EARLY_TOP_FLOW = $(call orfs,$(TOP_CONFIG),$(EARLY_TOP_WORK)) TILE_VIEWS=$(EARLY_VIEWS)

early-top-gpl: early-top
	$(EARLY_TOP_FLOW) do-floorplan
	$(EARLY_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/spadefish_smx/macros.tcl RUN_LOG_NAME_STEM=macros_2_floorplan \
	  GATE_STAGE=2_floorplan
	$(EARLY_TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

floorplan-check-early-top: early-top-gpl
	$(call top_floorplan_check,$(EARLY_TOP_RESULTS)/3_3_place_gp.odb)

# The top's check on a settings file that routes above M7 must fail
floorplan-check-top-fault: early-top-gpl
	sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M8/' flow/spadefish_smx/config.mk > build/fault_top_config.mk
	! CHECK_LEVEL=spadefish_smx CHECK_CONFIG=build/fault_top_config.mk CHECK_ODB=$(EARLY_TOP_RESULTS)/3_3_place_gp.odb \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	  | sed 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/on the bad settings file the top check gave \1 passes and \2 failures/'

# Sign-off of both levels, closed and then recovered, the project's own checks and the hand-off
# views, and then release 1.1 by its ECO on the recovered top (make signoff-eco, eco/eco.mk)
# Each level's runs record their figures in runs/signoff.csv (--record), which is then committed;
# the recovered level's run comes last. Every step runs, and the target fails at the end if any
# of them failed. The tile's sign-off, its recovery and the recovered tile's sign-off run beside
# the top's flow, which needs only the closed tile's views; the closed top's sign-off runs beside
# the top's recovery and the hand-off views, and the project's checks of the closed levels beside
# the recovered top's sign-off. The hand-off views come before the recovered top's sign-off, which
# compares the committed ones in handoff/ with them ([[rebuilt]]).
SIGNOFF_STEPS = signoff-tile signoff-top
CHECK_STEPS = floorplan-check-top flat-timing scan-shift vt-mix leakage
AFTER_STEPS = floorplan-check-recovered flat-timing-recovered scan-shift-recovered vt-mix-recovered leakage-recovered
# The top's sign-off shares the machine with the top's recovery
SIGNOFF_BESIDE_CORES = 11

.PHONY: signoff $(SIGNOFF_STEPS) $(CHECK_STEPS) vt-mix-fault leakage-fault handoff handoff-commit gds-summary gds-summary-fault

signoff:
	mkdir -p build/signoff
	rm -f build/signoff/failed_steps
	failed=""; \
	$(MAKE) --no-print-directory $(TILE_WORK)/views/smx_tile_slow.lib || failed="$$failed tile"; \
	( $(MAKE) --no-print-directory signoff-tile > build/signoff/signoff-tile.out 2>&1 \
	    || echo signoff-tile >> build/signoff/failed_steps; \
	  $(MAKE) --no-print-directory $(TILE_VT_VIEWS)/smx_tile_slow.lib > build/signoff/tile-recover.out 2>&1 \
	    || echo tile-recover >> build/signoff/failed_steps; \
	  $(MAKE) --no-print-directory signoff-tile-recovered > build/signoff/signoff-tile-recovered.out 2>&1 \
	    || echo signoff-tile-recovered >> build/signoff/failed_steps ) & tile_job=$$!; \
	$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final.odb || failed="$$failed top"; \
	wait $$tile_job; \
	cat build/signoff/signoff-tile.out build/signoff/tile-recover.out build/signoff/signoff-tile-recovered.out; \
	( $(MAKE) --no-print-directory signoff-top SIGNOFF_TOP_CORES=$(SIGNOFF_BESIDE_CORES) > build/signoff/signoff-top.out 2>&1 \
	    || echo signoff-top >> build/signoff/failed_steps ) & top_job=$$!; \
	$(MAKE) --no-print-directory top-recover || failed="$$failed top-recover"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	wait $$top_job; \
	cat build/signoff/signoff-top.out; \
	( for step in $(CHECK_STEPS); do \
	    $(MAKE) --no-print-directory $$step > build/signoff/$$step.out 2>&1 || echo $$step >> build/signoff/failed_steps; \
	  done ) & checks_job=$$!; \
	$(MAKE) --no-print-directory signoff-top-recovered || failed="$$failed signoff-top-recovered"; \
	wait $$checks_job; \
	for step in $(CHECK_STEPS); do cat build/signoff/$$step.out; done; \
	for step in $(AFTER_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory signoff-eco || failed="$$failed signoff-eco"; \
	if [ -f build/signoff/failed_steps ]; then failed="$$failed $$(tr '\n' ' ' < build/signoff/failed_steps)"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed steps:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-tile: | $(TILE_RESULTS)/6_final.odb $(TILE_WORK)/views/smx_tile_slow.lib
	mkdir -p build/signoff
	signoff run signoff/smx_tile.toml -j $(SIGNOFF_CORES) --record --out build/signoff/smx_tile 2>&1 \
	  | tee build/signoff/smx_tile.log; \
	exit $${PIPESTATUS[0]}

signoff-top: | $(TOP_RESULTS)/6_final.odb
	mkdir -p build/signoff
	signoff run signoff/spadefish_smx.toml -j $(SIGNOFF_TOP_CORES) --record --out build/signoff/spadefish_smx 2>&1 \
	  | tee build/signoff/spadefish_smx.log; \
	exit $${PIPESTATUS[0]}

# Flat timing of the top with the tiles' own netlists and parasitics
# $(call flat_timing,TOP_RUN,TILE_RUN,LOG_PREFIX) times one pair of sign-off runs in both modes at SS
# and FF, the four sessions side by side
define flat_timing
	mkdir -p build/signoff
	rm -f build/signoff/$(3).failed
	for mode in func shift; do \
	  for corner in SS FF; do \
	    ( FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_RUN=$(1) FLAT_TILE_RUN=$(2) \
	      sta -no_splash -exit scripts/flat_timing.tcl > build/signoff/$(3)_$${mode}_$$corner.log 2>&1 \
	      || touch build/signoff/$(3).failed ) & \
	  done; \
	done; \
	wait
	failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    grep "^flat " build/signoff/$(3)_$${mode}_$$corner.log || failed=1; \
	  done; \
	done; \
	if [ -f build/signoff/$(3).failed ]; then failed=1; fi; \
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_RUN=$(1) FLAT_TILE_RUN=build/signoff/no_such_run \
	  sta -no_splash -exit scripts/flat_timing.tcl \
	  | sed 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/without the tile run flat timing gave \1 passes and \2 failures/'; \
	exit $$failed
endef

flat-timing:
	$(call flat_timing,build/signoff/spadefish_smx,build/signoff/smx_tile,flat)

# Scan shift through every chain of both levels, and once through a tile chain with a skipped
# flop, which must fail
scan-shift:
	tests/scan/run.sh smx_tile $(TILE_RESULTS)/6_final.v
	tests/scan/run.sh spadefish_smx $(TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v
	! tests/scan/run.sh --fault smx_tile $(TILE_RESULTS)/6_final.v \
	  | sed 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/with a skipped flop the shift gave \1 passes and \2 failures/'

# Share of SLVT and RVT cells at each level
# $(call vt_mix,TILE_ODB,TOP_ODB,JUDGE): the closed levels' mix is reported (JUDGE 0), the
# recovered levels' judged (JUDGE 1)
define vt_mix
	failed=0; \
	VT_JUDGE=$(3) VT_LEVEL=smx_tile VT_ODB=$(1) openroad -exit -no_init -no_splash scripts/vt_mix.tcl || failed=1; \
	VT_JUDGE=$(3) VT_LEVEL=spadefish_smx VT_ODB=$(2) openroad -exit -no_init -no_splash scripts/vt_mix.tcl || failed=1; \
	exit $$failed
endef

vt-mix:
	$(call vt_mix,$(TILE_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.odb,0)
	$(MAKE) --no-print-directory vt-mix-fault

# The closed tile judged against the mix must fail: its RVT share is far under 30%
vt-mix-fault: | $(TILE_RESULTS)/6_final.odb
	! VT_JUDGE=1 VT_LEVEL=smx_tile VT_ODB=$(TILE_RESULTS)/6_final.odb \
	  openroad -exit -no_init -no_splash scripts/vt_mix.tcl \
	  | sed 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/judged before recovery the Vt mix gave \1 passes and \2 failures/'

# TT leakage of each level; the top counts the SRAM models and the tile's typical view.
# The fault run hands the script a database that does not exist, which must fail.
# $(call leakage,TILE_ODB,TOP_ODB,TILE_TYPICAL_LIB,LOG_SUFFIX)
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEAK_MACRO_LIBS = $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeregfile_128x64.lib

define leakage
	mkdir -p build/signoff
	failed=0; \
	LEAK_LEVEL=smx_tile LEAK_ODB=$(1) \
	  openroad -exit -no_init -no_splash scripts/leakage.tcl | tee build/signoff/leakage_smx_tile$(4).log || failed=1; \
	LEAK_LEVEL=spadefish_smx LEAK_ODB=$(2) LEAK_MACRO_LIBS="$(LEAK_MACRO_LIBS) $(3)" \
	  openroad -exit -no_init -no_splash scripts/leakage.tcl | tee build/signoff/leakage_spadefish_smx$(4).log || failed=1; \
	exit $$failed
endef

leakage: leakage-fault
	$(call leakage,$(TILE_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.odb,$(TILE_WORK)/views/smx_tile_typical.lib,)

leakage-fault:
	! LEAK_LEVEL=smx_tile LEAK_ODB=build/no_such.odb openroad -exit -no_init -no_splash scripts/leakage.tcl \
	  | sed 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/on a missing database the check gave \1 passes and \2 failures/'

# Leakage recovery of both levels from their closed databases (flow variant "recovered"), and the
# recovered levels' sign-off under their own names against the closed layouts ([frozen] in
# signoff/*.recovered.toml), flat timing, scan shift, Vt mix and leakage
RECOVERED_STEPS = signoff-tile-recovered signoff-top-recovered flat-timing-recovered scan-shift-recovered \
  vt-mix-recovered leakage-recovered

.PHONY: recover $(RECOVERED_STEPS)

recover: | $(TOP_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory $(TILE_VT_VIEWS)/smx_tile_slow.lib
	$(MAKE) --no-print-directory top-recover

signoff-tile-recovered: | $(TILE_VT_RESULTS)/6_final.odb
	mkdir -p build/signoff
	signoff run signoff/smx_tile.recovered.toml -j $(SIGNOFF_CORES) --record --out build/signoff/smx_tile.recovered 2>&1 \
	  | tee build/signoff/smx_tile.recovered.log; \
	exit $${PIPESTATUS[0]}

signoff-top-recovered: | $(TOP_VT_RESULTS)/6_final.odb
	mkdir -p build/signoff
	signoff run signoff/spadefish_smx.recovered.toml -j $(SIGNOFF_TOP_CORES) --record --out build/signoff/spadefish_smx.recovered 2>&1 \
	  | tee build/signoff/spadefish_smx.recovered.log; \
	exit $${PIPESTATUS[0]}

flat-timing-recovered:
	$(call flat_timing,build/signoff/spadefish_smx.recovered,build/signoff/smx_tile.recovered,flat_recovered)

scan-shift-recovered:
	tests/scan/run.sh smx_tile $(TILE_VT_RESULTS)/6_final.v
	tests/scan/run.sh spadefish_smx $(TOP_VT_RESULTS)/6_final.v $(TILE_VT_RESULTS)/6_final.v

vt-mix-recovered:
	$(call vt_mix,$(TILE_VT_RESULTS)/6_final.odb,$(TOP_VT_RESULTS)/6_final.odb,1)

leakage-recovered:
	$(call leakage,$(TILE_VT_RESULTS)/6_final.odb,$(TOP_VT_RESULTS)/6_final.odb,$(TILE_VT_VIEWS)/smx_tile_typical.lib,_recovered)

# Pictures of both levels' routed clock trees, committed in doc/images
.PHONY: clock-images
clock-images: | $(TILE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(TILE_RESULTS)/6_final.odb IMAGE_RESOLUTION=0.1 \
	  IMAGE_FILE=doc/images/smx_tile_clock.png \
	  openroad -gui -no_splash -threads $(ORFS_CORES) flow/common/clock_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DATABASE=$(TOP_RESULTS)/6_final.odb IMAGE_RESOLUTION=0.4 \
	  IMAGE_FILE=doc/images/spadefish_smx_clock.png \
	  openroad -gui -no_splash -threads $(ORFS_CORES) flow/common/clock_image.tcl
	test -s doc/images/smx_tile_clock.png && test -s doc/images/spadefish_smx_clock.png

# Hand-off views of the recovered top: GDS with the tiles merged, LEF, SS and FF Liberty (each
# corner in a session of its own, from the constraints without the port drivers), netlist, SPEF and
# SDC. The LEF and Liberty are committed in handoff/ (make handoff-commit), and the recovered
# top's sign-off compares them with the ones just built ([[rebuilt]]).
HANDOFF = build/handoff

handoff: | $(TOP_VT_RESULTS)/6_final.odb
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
	  $(TOP_VT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/routed_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_STAGE=6_final VIEW_DIR=$(CURDIR)/$(HANDOFF); \
	done
	cp $(TOP_VT_RESULTS)/6_final.gds $(HANDOFF)/spadefish_smx.gds
	cp $(TOP_VT_RESULTS)/6_final.v $(HANDOFF)/spadefish_smx.v
	cp $(TOP_VT_RESULTS)/6_final.spef $(HANDOFF)/spadefish_smx.spef
	cp flow/spadefish_smx/func.sdc $(HANDOFF)/spadefish_smx_func.sdc
	cp flow/spadefish_smx/shift.sdc $(HANDOFF)/spadefish_smx_shift.sdc
	$(MAKE) --no-print-directory gds-summary
	ls -l $(HANDOFF)

# The hand-off GDS by top cell, bounding box, placed macros and layers (scripts/gds_summary.py)
gds-summary: | $(HANDOFF)/spadefish_smx.gds
	klayout -b -r scripts/gds_summary.py -rd gds=$(HANDOFF)/spadefish_smx.gds -rd top=spadefish_smx \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(HANDOFF)/spadefish_smx_gds.txt
	cat $(HANDOFF)/spadefish_smx_gds.txt

# The same script on a file that is no layout stream must fail, saying why
gds-summary-fault:
	if klayout -b -r scripts/gds_summary.py -rd gds=flow/spadefish_smx/func.sdc -rd top=spadefish_smx \
	    > build/gds_summary_fault.txt 2>&1; then echo "the check passed a file that is no layout"; exit 1; fi
	grep '^FAIL cannot read' build/gds_summary_fault.txt \
	  | sed 's/^FAIL /on a file that is no layout the check failed: /'

handoff-commit: | $(HANDOFF)/spadefish_smx.lef
	mkdir -p handoff
	cp $(HANDOFF)/spadefish_smx.lef $(HANDOFF)/spadefish_smx_slow.lib $(HANDOFF)/spadefish_smx_fast.lib handoff/

# Hold buffers of the recovered top by cause (scripts/hold_buffers.tcl in each mode at FF, merged
# by scripts/hold_buffers.py), from its sign-off run; a report for later work, no check
HOLD_RUN ?= build/signoff/spadefish_smx.recovered
.PHONY: hold-buffers hold-buffers-fault compare-runs compare-runs-fault

# Two builds of make signoff against each other: the same verdicts, figures, check items and
# sign-off inputs (by SHA-256) at both levels, closed and recovered, and the same result lines in
# make signoff's output. RUN_A and RUN_B are the builds, RUN_A_LOG and RUN_B_LOG their outputs.
compare-runs:
	python3 scripts/compare_runs.py $(RUN_A) $(RUN_B)
	python3 scripts/compare_runs.py --logs $(RUN_A_LOG) $(RUN_B_LOG)

# The comparison must pass on reports and outputs that differ only in their times, and on inputs
# that differ only in GDS dates and netlist source attributes, and fail on one hold slack, on an
# output cut short and on a GDS with one box moved
compare-runs-fault:
	python3 scripts/compare_runs.py tests/cases/compare_runs/a tests/cases/compare_runs/slower small
	! python3 scripts/compare_runs.py tests/cases/compare_runs/a tests/cases/compare_runs/other_hold small \
	  | sed 's/^compare_runs: FAIL /on another hold slack the comparison failed: /'
	python3 scripts/compare_runs.py --logs tests/cases/compare_runs/log_a.txt tests/cases/compare_runs/log_slower.txt
	! python3 scripts/compare_runs.py --logs tests/cases/compare_runs/log_a.txt tests/cases/compare_runs/log_other_hold.txt \
	  | sed 's/^compare_runs: FAIL /on another flat hold slack the comparison failed: /'
	! python3 scripts/compare_runs.py --logs tests/cases/compare_runs/log_a.txt tests/cases/compare_runs/log_cut.txt \
	  | sed 's/^compare_runs: FAIL /on an output without its last line the comparison failed: /'
	rm -rf build/compare_runs_cases
	python3 tests/cases/compare_runs/make_norm_cases.py build/compare_runs_cases
	python3 scripts/compare_runs.py build/compare_runs_cases/norm_a build/compare_runs_cases/norm_b small
	! python3 scripts/compare_runs.py build/compare_runs_cases/norm_a build/compare_runs_cases/norm_c small \
	  | sed 's/^compare_runs: FAIL /on a GDS with a box moved the comparison failed: /'


hold-buffers: | $(TILE_VT_VIEWS)/smx_tile_fast.lib
	mkdir -p build/signoff
	pids=""; \
	for mode in func shift; do \
	  HOLD_MODE=$$mode HOLD_TOP_RUN=$(HOLD_RUN) HOLD_TILE_VIEW=$(TILE_VT_VIEWS)/smx_tile_fast.lib \
	    sta -no_splash -exit scripts/hold_buffers.tcl > build/signoff/hold_buffers_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	python3 scripts/hold_buffers.py build/signoff/hold_buffers_func.log build/signoff/hold_buffers_shift.log \
	  | tee build/signoff/hold_buffers.txt; \
	exit $$failed

# The merge handed a list with a line it cannot read must fail
hold-buffers-fault:
	! python3 scripts/hold_buffers.py tests/cases/hold_buffers/bad.log tests/cases/hold_buffers/bad.log \
	  | sed 's/^FAIL /on a list with a bad line the merge failed: /'

# Probe of the routed ECO's routing (scripts/eco_route_probe.tcl) on a copy of the routed top's
# 5_4_eco.odb, in a scratch flow folder of each probe's own: the router's violations after
# PROBE_ITERATIONS passes, on the nets that PROBE_RESIZES touches and on the others. It writes
# no database and changes nothing in the build's top.
PROBE_NAME ?= control
PROBE_WORK = build/eco_route_probe/$(PROBE_NAME)
PROBE_FILLERS ?= 1
PROBE_INCREMENTAL ?= 1
PROBE_RESIZES ?=
PROBE_ITERATIONS ?= 1
PROBE_NDR ?= 0
PROBE_GUIDES ?= 0
PROBE_CORES ?= 8
.PHONY: eco-route-probe
eco-route-probe: | $(TOP_RESULTS)/5_4_eco.odb
	mkdir -p $(PROBE_WORK)/results/asap7/spadefish_smx/base
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_1_grt.sdc $(PROBE_WORK)/results/asap7/spadefish_smx/base/
	$(call orfs,$(TOP_CONFIG),$(abspath $(PROBE_WORK))) NUM_CORES=$(PROBE_CORES) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/eco_route_probe.tcl RUN_LOG_NAME_STEM=probe_$(PROBE_NAME) \
	  PROBE_IN=5_4_eco PROBE_NAME=$(PROBE_NAME) PROBE_FILLERS=$(PROBE_FILLERS) \
	  PROBE_INCREMENTAL=$(PROBE_INCREMENTAL) PROBE_RESIZES='$(PROBE_RESIZES)' PROBE_ITERATIONS=$(PROBE_ITERATIONS) \
	  PROBE_NDR=$(PROBE_NDR) PROBE_GUIDES=$(PROBE_GUIDES)
	grep '^PROBE' $(PROBE_WORK)/logs/asap7/spadefish_smx/base/probe_$(PROBE_NAME).log

# Trial of the flow's own ECO routing (flow/spadefish_smx/eco_route.tcl, with the flow's settings)
# on a copy of the routed top's 5_4_eco.odb, with the resizes PROBE_RESIZES written as the ECO's
# edits, in a scratch flow folder of its own: it routes the nets that the edits touch, as make
# signoff would if the ECO chose those edits, and writes its database only in that folder.
.PHONY: eco-route-trial
eco-route-trial: | $(TOP_RESULTS)/5_4_eco.odb
	test -n "$(PROBE_RESIZES)"
	mkdir -p $(PROBE_WORK)/results/asap7/spadefish_smx/base
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_1_grt.sdc $(PROBE_WORK)/results/asap7/spadefish_smx/base/
	printf 'set eco_resizes {%s}\nset eco_buffers {}\n' '$(PROBE_RESIZES)' \
	  > $(PROBE_WORK)/results/asap7/spadefish_smx/base/5_4_eco_edits.tcl
	$(call orfs,$(TOP_CONFIG),$(abspath $(PROBE_WORK))) NUM_CORES=$(TOP_ROUTE_CORES) run \
	  RUN_SCRIPT=$(CURDIR)/flow/spadefish_smx/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	  ECO_OUT=5_4_eco ECO_ROUTE_END_ITERATION=$(TOP_ECO_ROUTE_END_ITERATION) \
	  ECO_ROUTE_RETRIES=$(TOP_ECO_ROUTE_RETRIES) ECO_HOLD_CELLS='$(TOP_ECO_HOLD_CELLS)' ECO_ROUTE_ALL=0
	grep -E '^ECO route|Number of violations|DRT-1231' $(PROBE_WORK)/logs/asap7/spadefish_smx/base/eco_route.log
