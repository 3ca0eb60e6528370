# Running the flow for one level, shared by the levels' make includes

FLOW_HOME ?= /opt/orfs/flow

# Fixed thread count, so that runs repeat exactly
ORFS_CORES = 4

# Cells kept out of synthesis and repair
# The platform sets DONT_USE_CELLS after the design's config, so the list goes on
# make's command line. DFFHQx4 has no scan twin, and RVT is only for the clock gates.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R

# $(call orfs,CONFIG,WORK_HOME) runs the flow's make for a level
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
  NUM_CORES=$(ORFS_CORES) DONT_USE_CELLS='$(ORFS_DONT_USE)'

# Leakage recovery by Vt swap (flow/common/vt_recover.tcl): the candidates, ranked by TT leakage
# gained per ps of SS setup slack lost, are swapped in this many rounds down the ranking. Setup
# keeps VT_SETUP_MARGIN ps at SS: trial vt-tile-2 kept the repair's 0 ps and ended at +0.1 ps,
# the script read within 0.7 ps of sign-off in vt-tile-1, and flat timing reads paths inside a
# tile 4 to 6 ps worse than the tile's own run. Hold keeps the level's repair margin
# (HOLD_SLACK_MARGIN); a swap to a slower flavour only adds to it.
VT_SETTINGS = VT_ROUNDS=8 VT_SETUP_MARGIN=10
