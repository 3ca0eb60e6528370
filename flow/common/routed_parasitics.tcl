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

# Worst slack of one corner, in ps, from the path search that report_checks uses
# The timer's summary call (sta::worst_slack_scene) read -1297.7 ps at SS after the swaps of run
# closure-2's first routed ECO, where report_checks on the same state read -4.6 ps, as sign-off
# did, so the figures here come from the paths themselves.
proc worst_path_slack {corner kind} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 \
    -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $kind path at corner $corner"
  }
  return $worst
}

# Worst setup and hold slack of each corner, in ps, on lines that start with the stage's name
proc report_routed_figures {stage label} {
  foreach corner [sta::scenes] {
    puts [format "%s %s %s setup %.1f ps, hold %.1f ps" $stage $label $corner \
      [worst_path_slack $corner max] [worst_path_slack $corner min]]
  }
  report_tns
}
