# TT leakage of a level, by flavour and for the macros
# Usage: openroad -exit -no_init scripts/leakage.tcl with LEAK_ODB and LEAK_LEVEL, and LEAK_MACRO_LIBS
# for the macros' typical views; exits 1 when the leakage can't be measured.

set checks 5

# Typical Liberty
set libraries [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,SL,R}VT_TT_nldm_2*.lib*]
if {![llength $libraries]} {
  puts "FAIL  no TT Liberty under $::env(FLOW_HOME)/platforms/asap7/lib/NLDM"
  puts "0 passed, $checks failed"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
if {[info exists ::env(LEAK_MACRO_LIBS)]} {
  foreach library $::env(LEAK_MACRO_LIBS) {
    read_liberty $library
  }
}

# The timer weighs each leakage state of a cell by the product of its pin probabilities, as if
# the output were independent of the inputs, so the states of an inverter weigh a half in all.
# We also take the state average that the kit's Liberty gives in the group without a condition.
proc average_leakage {library} {
  set scales {1pW 1e-12 1nW 1e-9 1uW 1e-6 1mW 1e-3 1W 1.0}
  set scale 1e-12
  set found [dict create]
  set cell ""
  set value ""
  set group 0
  set conditional 0
  set lines [exec zcat -f $library | grep -E {^\s*(cell ?\(|leakage_power|value :|when :|related_pg_pin)}]
  foreach line [split $lines "\n"] {
    if {[regexp {leakage_power_unit\s*:\s*"?(\w+)"?} $line -> unit]} {
      set scale [dict get $scales $unit]
      continue
    }
    regexp {cell ?\((\S+)\)} $line -> cell
    regexp {value :\s*([^;\s]+)} $line -> value
    if {[string match "*leakage_power (*" $line]} {
      set group 1
      set conditional 0
    }
    if {[string match "*when :*" $line]} {
      set conditional 1
    }
    if {[string match "*related_pg_pin :*" $line]} {
      if {$group && !$conditional && [string match "*VDD*" $line]} {
        dict set found $cell [expr {$value * $scale}]
      }
      set group 0
    }
  }
  return $found
}

set averages [dict create]
foreach library $libraries {
  set averages [dict merge $averages [average_leakage $library]]
}

if {![file exists $::env(LEAK_ODB)]} {
  puts "FAIL  no database $::env(LEAK_ODB)"
  puts "0 passed, $checks failed"
  exit 1
}
read_db $::env(LEAK_ODB)

# Leakage of every instance, in W
set counts [dict create L 0 SL 0 R 0]
set timer [dict create L 0.0 SL 0.0 R 0.0]
set average [dict create L 0.0 SL 0.0 R 0.0]
set macro_counts [dict create]
set macro_leakage [dict create]
set physical 0
set no_liberty {}
set no_leakage {}
set scene [sta::cmd_scene]

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]

  # Fillers, decaps and taps are physical only, with no Liberty cell in the kit
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical
    continue
  }

  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || [$cell liberty_cell] eq "NULL"} {
    lappend no_liberty $name
    continue
  }
  set power [lindex [sta::instance_power $cell $scene] 2]

  if {[$master isBlock]} {
    dict incr macro_counts $name
    if {![dict exists $macro_leakage $name]} {
      dict set macro_leakage $name 0.0
    }
    dict set macro_leakage $name [expr {[dict get $macro_leakage $name] + $power}]
    continue
  }

  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    lappend no_liberty $name
    continue
  }
  if {![dict exists $averages $name] || [dict get $averages $name] <= 0.0} {
    lappend no_leakage $name
    continue
  }
  dict incr counts $flavour
  dict set timer $flavour [expr {[dict get $timer $flavour] + $power}]
  dict set average $flavour [expr {[dict get $average $flavour] + [dict get $averages $name]}]
}

# Totals in mW
proc milliwatts {watts} {
  return [expr {1e3 * [tcl::mathop::+ 0.0 {*}$watts]}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set macro_total [milliwatts [dict values $macro_leakage]]
set timer_total [expr {[milliwatts [dict values $timer]] + $macro_total}]
set average_total [expr {[milliwatts [dict values $average]] + $macro_total}]

puts [format "%s: TT leakage %.5f mW at the Liberty's state average, %.5f mW by the timer" \
  $::env(LEAK_LEVEL) $average_total $timer_total]
puts [format "  %-20s %6s %-10s %12s %12s %7s" "" count "" "average mW" "timer mW" share]
foreach {flavour label} {L LVT SL SLVT R RVT} {
  set power [milliwatts [dict get $average $flavour]]
  puts [format "  %-20s %6d %-10s %12.5f %12.5f %6.1f%%" $label [dict get $counts $flavour] cells $power \
    [milliwatts [dict get $timer $flavour]] [expr {$average_total > 0.0 ? 100.0 * $power / $average_total : 0.0}]]
}
dict for {name count} $macro_counts {
  set power [milliwatts [dict get $macro_leakage $name]]
  if {$power > 0.0} {
    puts [format "  %-20s %6d %-10s %12.5f %12.5f %6.1f%%" $name $count instances $power $power \
      [expr {100.0 * $power / $average_total}]]
  } else {
    puts [format "  %-20s %6d %-10s   no leakage in its view" $name $count instances]
  }
}
puts [format "  %-20s %6d cells" "filler, decap, tap" $physical]

# Whether the figure holds
set failures 0
if {[llength $libraries] < 15} {
  puts "FAIL  [llength $libraries] TT Liberty files of the 15 for LVT, SLVT and RVT"
  incr failures
}
if {$cells == 0} {
  puts "FAIL  no standard cells in $::env(LEAK_ODB)"
  incr failures
}
if {[llength $no_liberty]} {
  puts "FAIL  [llength $no_liberty] instances without a Liberty cell: [lrange [lsort -unique $no_liberty] 0 9]"
  incr failures
}
if {[llength $no_leakage]} {
  puts "FAIL  [llength $no_leakage] cells without leakage in their Liberty: [lrange [lsort -unique $no_leakage] 0 9]"
  incr failures
}
if {$timer_total <= 0.0} {
  puts "FAIL  the timer gives no leakage"
  incr failures
}
puts "[expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
