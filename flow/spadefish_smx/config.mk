# spadefish_smx, the top level with eight hardened tiles

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export TOP_FLOW_DIR

export DESIGN_NAME = spadefish_smx
export DESIGN_NICKNAME = spadefish_smx

include $(TOP_FLOW_DIR)/../common/settings.mk

# Macro views
# The tile's views and GDS come from its own flow. TILE_VIEWS and TILE_GDS may point at another
# set, such as the recovered tile's.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
SRAM_LEFS = $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/lib/NLDM/fakeregfile_128x64.lib
TILE_VIEWS ?= $(PROJECT_DIR)/build/smx_tile/views

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_VIEWS)/smx_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/smx_tile_typical.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/smx_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/smx_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/smx_tile_typical.lib
TILE_GDS ?= $(PROJECT_DIR)/build/smx_tile/results/asap7/smx_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis, with the tile as a black box from its Liberty view
RTL_DIR = $(PROJECT_DIR)/rtl
export VERILOG_FILES = \
  $(RTL_DIR)/smx_pkg.sv \
  $(RTL_DIR)/smx_clock_gate.sv \
  $(RTL_DIR)/smx_sync.sv \
  $(RTL_DIR)/smx_reset_sync.sv \
  $(RTL_DIR)/smx_buffer_ram.sv \
  $(RTL_DIR)/smx_stat_ram.sv \
  $(RTL_DIR)/smx_score_input.sv \
  $(RTL_DIR)/smx_score_buffer.sv \
  $(RTL_DIR)/smx_read_control.sv \
  $(RTL_DIR)/smx_meta_pipe.sv \
  $(RTL_DIR)/smx_max_unit.sv \
  $(RTL_DIR)/smx_p_output.sv \
  $(RTL_DIR)/smx_fp32_merge.sv \
  $(RTL_DIR)/smx_row_stats.sv \
  $(RTL_DIR)/smx_reg_port.sv \
  $(RTL_DIR)/smx_reg_file.sv \
  $(RTL_DIR)/spadefish_smx.sv

export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Constraints for the gates
export FUNC_SDC = $(TOP_FLOW_DIR)/func.sdc
export SHIFT_SDC = $(TOP_FLOW_DIR)/shift.sdc
# Inputs bounded by set_max_delay alone in func
export ASYNC_INPUTS = rst_n reg_rst_n

# Floorplan
# The die and core follow from the tile's size in floorplan.tcl, and every macro is placed by
# macro_place.tcl. Rows stop short of the SRAM channels' mouths, and pins go in after the grid,
# so that they keep off its straps.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_TAPCELL_TCL = $(TOP_FLOW_DIR)/mouths.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pins.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan chains: clock, head, tail
# Chains 0 to 7 run through a run of the top's clk flops and on into tile i's own chain,
# chain 8 through the reg_clk flops.
export SCAN_CHAINS = \
  clk scan_in[0] u_tile0/scan_in clk scan_in[1] u_tile1/scan_in \
  clk scan_in[2] u_tile2/scan_in clk scan_in[3] u_tile3/scan_in \
  clk scan_in[4] u_tile4/scan_in clk scan_in[5] u_tile5/scan_in \
  clk scan_in[6] u_tile6/scan_in clk scan_in[7] u_tile7/scan_in \
  reg_clk scan_in[8] scan_out[8]
export SCAN_END_EXCLUDE = *first_stage*

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_links.tcl
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
# scan_enable_tree.tcl: leaves of at most 20 pins on a BUFx4f, nodes of 8 on a BUFx8
export SCAN_ENABLE_LEAF_FANOUT = 20
export SCAN_ENABLE_LEAF_BUFFER = BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 8
export SCAN_ENABLE_BUFFER = BUFx8_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# Timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
# In run signoff-1, 197 pins broke the 320 ps slew limit at SS after routing, where the flow's
# repair had met it on global-route wires (the SRAM read-data multiplexers into the far tile
# column), so slew and capacitance are repaired with 20% in hand.
# In run closure-1 two SLVT AO21x1 on the read data of u_buffer5 still read 334.4 and 331.1 ps
# after routing, where a margin of 20% aims at 256 ps on the flow's estimates, so the margin on
# slew is now 30% (224 ps). Only the repair after global routing has used it so far (run
# closure-2 started from closure-1's placement).
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Clock tree
# cts_pre.tcl lays a spine from the north clk pin down the channel between the tile columns and
# takes the macro clock pins off; the tree builder then buffers only the spine's taps and the
# clock gates' outputs. clock_tree.tcl (from cts_post.tcl) balances the sink groups, hangs the
# macro pins at their planned arrivals, and gives the gates on p_ready leaf buffers of their own.
# Timing is repaired only once the constraints have been read again against the tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export TREE_SDC = $(TOP_FLOW_DIR)/flow.sdc
# The registers aim at the median arrival: at the 90th percentile (run closure-1) most groups
# waited behind delay chains, and port skew was 101.3 ps at SS at the tree against 37.1 ps in
# trial top-cts-9 at the median.
export CLOCK_TARGET_PERCENTILE = 50
# The gates on p_ready: an SLVT ICGx3 drives its leaf buffers directly, its registers (the P pins'
# bank) aim READY_BANK_LATE ps after the target and the read pointer READY_REGISTER_LATE ps after
# it, inside the port skew limit of 55.5 ps from the mean arrival, which lies about halfway
# between the score inputs' registers and the bank. In the first global routing of run closure-2
# the bank at 30 ps left four gates' enables 2.9 ps short without the flow's margin, and the
# tree's port skew was 39.1 ps at SS, so the bank was aimed 10 ps later; in tree top-cts-13 that
# moved only g_bank[4], since the other gates' registers already lay within the balance's 10 ps
# tolerance of the new target.
export READY_GATE_CELL = ICGx3_ASAP7_75t_SL
export READY_BANK_LATE = 40
export READY_REGISTER_LATE = 40
# A gate on p_ready further than this from its enable's driver (um) gets a repeater halfway
export READY_ENABLE_REACH = 60
# Registers on port paths aim within this many ps of the mean of all registers at the tree
# (placement estimate, SS), against the port skew limit of 55.5 ps: in run closure-4 port skew
# read 59.8 ps at the tree and 67.2 ps routed at SS, 7.4 ps more, and in closure-2 39.1 and 37.7 ps.
# On one tree of 41.4 ps at SS, run closure-6 read 49.7 ps routed and trial closure-7 56.5 ps (its
# hold repair and routing differed): the routed mean falls 22 to 44 ps below the tree's estimate
# while the output bank, behind delay buffers, stays late. The aim is therefore 34 ps, under the
# limit by closure-7's growth of 15.1 ps and 6 ps more.
export PORT_SKEW_AIM = 34

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
