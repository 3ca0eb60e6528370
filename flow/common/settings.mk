# Flow settings shared by every level, included from each level's config.mk

COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7

# Cell flavours
# LVT is the base flavour and gives the flops and clock buffers, SLVT is left
# to timing repair. RVT is loaded only for the clock gates that the RTL
# instantiates and for the port drivers in the SDC, and DONT_USE_CELLS bars it.
export ASAP7_USE_VT = LVT SLVT RVT

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export CORNER = WC

# ABC maps the adders too, since the kit's adder map (FAx1, HAxp5) leaves the
# multipliers far too slow for 1111 ps. The flow's "area" script is the one that
# buffers and sizes for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_DONT_USE = *_ASAP7_75t_SL

# Corners for repair and timing
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYP_LIBS)

# Scan
export SCAN_ENABLE_PORT = scan_en

# Hooks
export POST_FLOORPLAN_TCL ?= $(COMMON_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL ?= $(COMMON_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL ?= $(COMMON_DIR)/post_detail_place.tcl
