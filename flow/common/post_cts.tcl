# Timing repair against the built tree

# Port budgets count from the tree's mean arrival, so the constraints are read again
# now that the tree stands. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose

# Tree and repair buffers join the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
