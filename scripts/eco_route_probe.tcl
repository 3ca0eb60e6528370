# Probe of the routed ECO's routing on a routed top: where do the router's first-pass violations
# come from when only a few nets are routed again?
#
# Run by make eco-route-probe in a scratch flow folder of its own (PROBE_WORK), on a copy of a
# routed database (PROBE_IN.odb, with 5_1_grt.sdc beside it). It follows eco_route.tcl's recipe
# up to detailed routing, with each step switched by a variable, and stops the router after
# PROBE_ITERATIONS passes:
#   PROBE_FILLERS      1: remove the fillers first, as eco_route.tcl does; 0: keep them
#   PROBE_INCREMENTAL  1: open and close incremental global routing around the edits, as
#                      eco_route.tcl does; 0: detailed routing straight on the database as read
#   PROBE_RESIZES      pairs of instance and master to resize (empty: no edit), whose nets lose
#                      their wires, as in eco_route.tcl
#   PROBE_NDR          1: untouched nets with a non-default rule (the clock trees' roots) route
#                      under the default rule, so that the router judges their kept wires by the
#                      rules they were drawn with; 0: as read
#   PROBE_GUIDES       1: untouched nets lose their global-routing guides before detailed
#                      routing; 0: as read
# It then reads the router's report and prints, by violation type, how many violations lie on a
# touched net and how many on nets that no edit touched, with the distance of the latter from the
# touched nets' pins. It writes no database. Every line it prints starts with 'PROBE'.
# It fails on an error, an unreadable report line or a router stop.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_IN).odb 5_1_grt.sdc
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
puts "PROBE input $::env(PROBE_IN).odb fillers $::env(PROBE_FILLERS) incremental $::env(PROBE_INCREMENTAL)\
 resizes {$::env(PROBE_RESIZES)} iterations $::env(PROBE_ITERATIONS) ndr $::env(PROBE_NDR) guides $::env(PROBE_GUIDES)"

if {$::env(PROBE_FILLERS)} {
  remove_fillers
}
if {$::env(PROBE_INCREMENTAL)} {
  global_route -start_incremental
}

# The edits, and the nets they touch (with their pins' locations, in um)
set touched [dict create]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach {name master} $::env(PROBE_RESIZES) {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  puts "PROBE resized $name to $master"
}
if {[llength $::env(PROBE_RESIZES)] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set touched_pins {}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend touched_pins [expr {double($x) / $unit}] [expr {double($y) / $unit}]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "PROBE [dict size $touched] nets touched, wires removed: [lsort [dict keys $touched]]"
if {$::env(PROBE_INCREMENTAL)} {
  global_route -end_incremental
}

set rules 0
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  if {$::env(PROBE_NDR) && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
  if {$::env(PROBE_GUIDES) && [llength [$net getGuides]] > 0} {
    $net clearGuides
    incr guides
  }
}
puts "PROBE untouched nets routed under the default rule: $rules, untouched nets without guides: $guides"

# Size of each untouched net's wire encoding (entries and shapes), to count those that the router
# changes
set lengths [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    dict set lengths [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
  }
}

set report $::env(REPORTS_DIR)/probe_$::env(PROBE_NAME)_drc.rpt
file delete -force $report
set start [clock seconds]
# The router's passes are numbered from 0, and -droute_end_iter names the last one
detailed_route -output_drc $report -verbose 1 -droute_end_iter [expr {$::env(PROBE_ITERATIONS) - 1}]
puts "PROBE detailed routing of $::env(PROBE_ITERATIONS) passes took [expr {[clock seconds] - $start}] s"
set changed 0
set lost 0
dict for {name length} $lengths {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    incr lost
  } elseif {[list [$wire length] [$wire count]] ne $length} {
    incr changed
  }
}
puts "PROBE untouched nets with wires: [dict size $lengths], of which the router changed the wire encoding of $changed and left $lost without wires; design routed: [design_is_routed]"

# The report: 'violation type:' opens an entry, 'srcs:' names its nets, 'bbox =' its box
set entries {}
if {[file exists $report]} {
  set file [open $report]
  set type ""
  set sources {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {[regexp {^violation type: *(.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^srcs: *(.*)$} $line -> list]} {
      set sources $list
    } elseif {[regexp {^bbox = \( *([-0-9.e]+), *([-0-9.e]+) *\) - \( *([-0-9.e]+), *([-0-9.e]+) *\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend entries [list $type $sources [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $layer]
    } elseif {![string match "congestion*" $line] && ![string match "comment*" $line]} {
      error "PROBE unread report line: $line"
    }
  }
  close $file
}
set counts [dict create]
set far 0
foreach entry $entries {
  lassign $entry type sources x y layer
  set on_touched 0
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> net_name] && [dict exists $touched $net_name]} {
      set on_touched 1
    }
  }
  set distance -1
  foreach {px py} $touched_pins {
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < 0 || $d < $distance} {
      set distance $d
    }
  }
  set key "$type [expr {$on_touched ? {touched} : {untouched}}]"
  dict incr counts $key
  if {!$on_touched && ($distance < 0 || $distance > 20)} {
    incr far
  }
}
puts "PROBE violations after $::env(PROBE_ITERATIONS) passes: [llength $entries]"
dict for {key count} $counts {
  puts "PROBE   $key: $count"
}
puts "PROBE violations on untouched nets more than 20 um from every touched pin (or with no edit): $far"
set shown 0
foreach entry $entries {
  if {$shown >= 10} {
    break
  }
  lassign $entry type sources x y layer
  puts "PROBE   example: $type on $layer at ([format %.2f $x], [format %.2f $y]) {$sources}"
  incr shown
}
