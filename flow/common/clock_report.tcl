# Clock insertion delay, spread, port skew, slew and hold buffers of a stage, at each corner

set stage $::env(REPORT_STAGE)
set report $::env(REPORTS_DIR)/clock_${stage}.txt
set database $::env(RESULTS_DIR)/$stage.odb
if {![file exists $database]} {
  error "clock report: no database $database"
}

# Slow, fast and typical corners
# The clock slew limit holds at the typical corner, which the flow itself does not load.
set ::env(CORNERS) "slow fast typical"
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database

# Functional constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)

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

# A tree must stand
# A clock port that drives registers directly means the stage has no tree, and its figures
# would look perfect.
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      incr registers
    }
    if {$registers > 1} {
      error "clock report: [get_full_name $source] drives $registers clock pins with no tree between"
    }
  }
}

# Register clock latency
# The latency of a register is midway between its early and late arrival, as the port budgets
# count it, and macros are left out.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict size $latencies]} {
  error "clock report: no register is clocked in $database"
}

# Port registers
# Registers that capture from an input port or launch to an output port, on enabled arcs, so
# that scan_en, held low in func, does not reach every flop.
set clock_sources {}
foreach clock [all_clocks] {
  lappend clock_sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_sources} continue
  set port
}]
set at_ports {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  if {![$pin is_top_level_port]} {
    dict set at_ports [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
  if {![$pin is_top_level_port]} {
    dict set at_ports [get_full_name [$pin instance]] 1
  }
}

# Cells of the tree and of hold repair
set counts [dict create hold 0 tree 0 gates 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name]} {
    dict incr counts hold
  } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
    dict incr counts tree
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    dict incr counts gates
  }
}

set out [open $report w]
puts $out "$stage of $::env(DESIGN_NAME), $parasitics, functional constraints"
puts $out "tree buffers [dict get $counts tree], clock gates [dict get $counts gates],\
  hold buffers [dict get $counts hold]"

# Latency, spread and port skew of each clock, in ps
# Port registers must lie within 5% of the period of the mean, or 30 ps, whichever is more.
dict for {clock pins} $latencies {
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max(0.05 * $period, 30.0)}]
  set ports [lmap pin [dict keys $pins] {
    if {![dict exists $at_ports [get_full_name [$pin instance]]]} continue
    set pin
  }]
  puts $out "\nclock $clock, [dict size $pins] registers, [llength $ports] at ports"
  puts $out [format "%-8s %8s %8s %8s %8s %10s %s" corner min mean max spread "port skew" "worst port register"]
  foreach corner [sta::scenes] {
    set times [lmap {pin corners} $pins {expr {1e12 * [dict get $corners $corner]}}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew 0.0
    set worst "-"
    foreach pin $ports {
      set off [expr {abs(1e12 * [dict get $pins $pin $corner] - $mean)}]
      if {$off > $skew} {
        set skew $off
        set worst [get_full_name $pin]
      }
    }
    dict set ::register_means $clock $corner $mean
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $out [format "%-8s %8.1f %8.1f %8.1f %8.1f %10.1f %s%s" $corner $low $mean $high \
      [expr {$high - $low}] $skew $worst [expr {$skew > $bar ? [format " (over %.1f)" $bar] : ""}]]
  }
}

# Macro clock pins
# Each hardened block's, SRAM's and register file's clock pin, at each corner, and its offset from
# its clock's register mean, in ps (the arrival midway between early and late, as for registers)
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    lappend macro_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $macro_pins]} {
  puts $out "\nmacro clock pins, arrival and offset from the register mean (ps)"
  puts $out [format "%-48s %s" pin [join [lmap corner [sta::scenes] {format "%17s" $corner}] ""]]
  foreach name [lsort $macro_pins] {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    set cells {}
    foreach corner [sta::scenes] {
      set cell "-"
      dict for {clock corners} $times {
        if {[dict exists $corners $corner] && [dict exists $::register_means $clock $corner]} {
          set time [expr {1e12 * [dict get $corners $corner]}]
          set cell [format "%7.1f (%+6.1f)" $time [expr {$time - [dict get $::register_means $clock $corner]}]]
        }
      }
      lappend cells [format "%17s" $cell]
    }
    puts $out [format "%-48s %s" $name [join $cells ""]]
  }
}

# Clock slew at register clock pins, typical corner, in ps
set typical [list [sta::find_scene typical]]
set slews {}
dict for {clock pins} $latencies {
  foreach pin [dict keys $pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $typical max 0 3],
      [$vertex slew_scenes_string fall $typical max 0 3])}]
    lappend slews [list $slew [get_full_name $pin]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > 60.0} {
    incr over
  }
}
lassign [lindex $slews 0] worst_slew worst_pin
puts $out [format "\nclock slew, typical corner: worst %.1f ps at %s, %d of %d pins over 60 ps" \
  $worst_slew $worst_pin $over [llength $slews]]
close $out

foreach corner [sta::scenes] {
  set out [open $report a]
  puts $out "\ncorner $corner"
  close $out
  report_clock_latency -scenes $corner >> $report
}
puts [read [open $report]]
