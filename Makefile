# Spadefish-SMX: checks, flow and hand-off views
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 4
export NUM_CORES
SIGNOFF_CORES ?= 8
.DEFAULT_GOAL := check

include flow/smx_tile.mk
include flow/spadefish_smx.mk

.PHONY: check model-test function-tile function-top early-tile early-views early-top floorplan-check floorplan-check-fault

# CI: every landing
check: model-test function-tile function-top tile-gpl early-tile early-top floorplan-check-fault floorplan-check

model-test:
	python3 model/test_model.py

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
