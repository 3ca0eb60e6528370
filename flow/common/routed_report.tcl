# Timing of a routed stage at each corner, from its extracted parasitics

set stage $::env(REPORT_STAGE)
set report $::env(REPORTS_DIR)/timing_${stage}.txt

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
# One read for each corner, since a single read left the fast corner's hold off
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
}
set_propagated_clock [all_clocks]

set out [open $report w]
puts $out "$stage, functional mode, extracted parasitics, propagated clocks"
close $out
report_design_area >> $report
foreach corner [sta::scenes] {
  set out [open $report a]
  puts $out [format "corner %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  close $out
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $report
puts [read [open $report]]
