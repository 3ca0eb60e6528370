# Flat timing of the top with every tile's own netlist and parasitics, one mode and corner a session
# Usage: sta -exit scripts/flat_timing.tcl with FLAT_MODE (func or shift) and FLAT_CORNER (SS or FF).
# It reads the layouts and parasitics that the sign-off runs of both levels wrote under build/signoff.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
# FLAT_TOP_RUN and FLAT_TILE_RUN may name other runs, such as those of the recovered levels; the
# fault run in the Makefile names a missing tile run.
set top_run build/signoff/spadefish_smx
set tile_run build/signoff/smx_tile
if {[info exists ::env(FLAT_TOP_RUN)]} {
  set top_run $::env(FLAT_TOP_RUN)
}
if {[info exists ::env(FLAT_TILE_RUN)]} {
  set tile_run $::env(FLAT_TILE_RUN)
}
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL  missing $path"
    puts "0 passed, 1 failed"
    exit 1
  }
  return $path
}

# Libraries of the corner: every flavour, and the two SRAMs (typical view only)
foreach flavour {LVT SLVT RVT} {
  foreach path [glob $kit/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*] {
    read_liberty $path
  }
}
read_liberty [need $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]
read_liberty [need $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib]

# Netlists, tile first so that the top links its instances to it
read_verilog [need $tile_run/layout/final.v]
read_verilog [need $top_run/layout/final.v]
link_design spadefish_smx

# Parasitics of the top, then of each tile instance
read_spef [need $top_run/parasitics/$corner.spef]
for {set tile 0} {$tile < 8} {incr tile} {
  read_spef -path u_tile$tile [need $tile_run/parasitics/$corner.spef]
}

# Constraints
# The port budgets count from the mean clock arrival, which the budget procedures measure on the
# built tree only when ::clock_tree_built is set, so the parasitics come first.
set ::clock_tree_built 1
read_sdc flow/spadefish_smx/$mode.sdc
set_propagated_clock [all_clocks]

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "flat %s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

set failures 0
if {$setup < 0} {
  puts [format "FAIL  setup %.1f ps" $setup]
  incr failures
}
if {$hold < 0} {
  puts [format "FAIL  hold %.1f ps" $hold]
  incr failures
}
puts "[expr {2 - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
