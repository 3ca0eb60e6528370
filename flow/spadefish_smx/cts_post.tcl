# After the clock tree

# Register groups onto one arrival, macro pins onto theirs
source $::env(TOP_FLOW_DIR)/clock_tree.tcl

# Buffers into rows and onto the supplies
detailed_placement
global_connect

# Timing repair against the tree
# Port budgets count from the tree's mean arrival, so the constraints are read again now that
# the tree stands. The SRAM inputs need about 50 ps of hold at every corner, more than plain
# buffers give at a reasonable count, so the hold delay cells, which the platform bars, are
# freed for this repair, and the buffer count may reach half the instance count.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
puts "Hold endpoints missed before repair: [sta::endpoint_violation_count min]"
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -max_buffer_percent 50

detailed_placement
check_placement -verbose

# Tree and repair buffers join the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
