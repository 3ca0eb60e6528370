# Parasitics and figures of a routed database, shared by the ECO stages
# Sourced after load_design, with the constraints read and the clocks propagated.

# The routed wires are extracted and read into each corner on its own, since one read left the
# fast corner's hold off.
proc read_routed_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold slack of each corner, in ps, on lines that start with the stage's name
proc report_routed_figures {stage label} {
  foreach corner [sta::scenes] {
    puts [format "%s %s %s setup %.1f ps, hold %.1f ps" $stage $label $corner \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
  report_tns
}
