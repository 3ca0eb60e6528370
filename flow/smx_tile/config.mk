# smx_tile, the hardened exp tile

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TILE_DIR)/../..)

export DESIGN_NAME = smx_tile
export DESIGN_NICKNAME = smx_tile

include $(TILE_DIR)/../common/settings.mk

# Synthesis
# The RTL files are those of the design file, in its order (the package first).
DESIGN_FILE = $(PROJECT_DIR)/designs/smx_tile.json
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE)))
export SDC_FILE = $(TILE_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Constraints for the timing report and the views
export FUNC_SDC = $(TILE_DIR)/func.sdc

# Floorplan
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export TILE_UTILIZATION = 58
export TILE_ASPECT = 1.93

# Routing up to M5, as M6 and M7 above the tile are the top's
export MAX_ROUTING_LAYER = M5

# Scan, one chain from the south-east corner to the north-east
export SCAN_CHAINS = clk scan_in scan_out

# Placement
export PLACE_DENSITY_LB_ADDON = 0.1
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/post_global_place.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Timing repair
# Hold keeps 10 ps in hand, since the tile's flops come out a few ps worse in the
# top's flat timing than alone.
export HOLD_SLACK_MARGIN = 10

# Clock tree
# The port budgets follow the tree, so timing is repaired only once the constraints
# have been read again against it, in the hook after the tree.
export PRE_CTS_TCL = $(COMMON_DIR)/cts_wire.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export TREE_SDC = $(TILE_DIR)/func.sdc
