# Clock insertion delay and skew of a stage, at each corner

set stage $::env(REPORT_STAGE)
set report $::env(REPORTS_DIR)/clock_${stage}.txt

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc

# Routed stages are extracted, the tree stage estimated as the flow repaired it
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  # One read for each corner, since a single read left the fast corner's hold off
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
set_propagated_clock [all_clocks]

# Tree cells
set buffers 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr buffers
  } elseif {[string match ICG* $master]} {
    incr gates
  }
}

set out [open $report w]
puts $out "$stage, clock tree, $parasitics"
puts $out "tree buffers $buffers, clock gates $gates, register clock pins [llength [all_registers -clock_pins]]"
close $out
foreach corner [sta::scenes] {
  set out [open $report a]
  puts $out "\ncorner $corner"
  close $out
  report_clock_latency -scenes $corner >> $report
  report_clock_skew -setup -scenes $corner >> $report
  report_clock_skew -hold -scenes $corner >> $report
}
puts [read [open $report]]
