# Setup repair at both corners on the legalized placement, then legalize the repairs
# We repair here rather than on the global placement, where the same repair ran several times
# longer and left the scan enable tree short.
estimate_parasitics -placement
repair_timing_helper -setup -max_passes 3
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair buffers join the supplies
source $::env(TOP_FLOW_DIR)/../common/post_detail_place.tcl
