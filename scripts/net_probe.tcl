# The net into one pin, on a stage's database with the global routes' estimate: its pins, their
# slew at the worst corner and places, the net's capacitance, the driver's input net, and the
# worst paths through the pin. Usage, in the flow's environment:
#   make -C $FLOW_HOME DESIGN_CONFIG=... WORK_HOME=... run RUN_SCRIPT=scripts/net_probe.tcl \
#     PROBE_ODB=5_1_1_grt_flow.odb PROBE_SDC=5_1_grt.sdc PROBE_PIN=_35656_/D
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_ODB) $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set block [ord::get_db_block]
proc show_net {name} {
  set block [ord::get_db_block]
  set net [get_nets $name]
  puts "PROBE net $name"
  foreach p [get_pins -of_objects $net] {
    set c [get_cells -of_objects $p]
    set i [sta::sta_to_db_inst $c]
    puts [format "PROBE   %-40s %-28s %-6s slew %s loc %s (dbu)" [get_full_name $p] [get_property $c ref_name] [get_property $p direction] [get_property $p slew_max] [$i getLocation]]
  }
  report_net -digits 3 $name
}
set pin [get_pins $::env(PROBE_PIN)]
set net [get_nets -of_objects $pin]
show_net [get_full_name $net]
set drv [get_pins -of_objects $net -filter "direction == output"]
set dcell [get_cells -of_objects $drv]
set in [get_pins -of_objects $dcell -filter "direction == input"]
puts "PROBE driver input net:"
show_net [get_full_name [get_nets -of_objects $in]]
report_checks -through $pin -path_delay max -fields {slew cap fanout} -digits 1
report_checks -through $pin -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_count 15
