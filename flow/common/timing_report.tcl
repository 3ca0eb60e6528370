# Slow-corner timing of a placed stage in functional mode, for the team's reports

set stage $::env(REPORT_STAGE)
set report $::env(REPORTS_DIR)/timing_${stage}.txt

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

puts "Timing of $stage, functional mode, slow corner, placement parasitics, ideal clocks"
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min

set out [open $report w]
puts $out "$stage, functional mode, slow corner, placement parasitics, ideal clocks"
close $out
report_design_area >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $report
