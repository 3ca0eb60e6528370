# Macro placement check of the top: every macro there, fixed, inside the core, on the
# manufacturing grid, in an orientation that its LEF allows, and clear of the others
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(GATE_STAGE).odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set failures {}

set macros {}
set counts [dict create smx_tile 0 fakeram_256x128 0 fakeregfile_128x64 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  dict incr counts [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  puts [format "%-44s %-20s %-3s %9.3f %9.3f" $name [$master getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]

  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  set allowed [dict create R0 1 MY [$master getSymmetryY] MX [$master getSymmetryX] \
    R180 [expr {[$master getSymmetryX] && [$master getSymmetryY]}]]
  set orientation [$inst getOrient]
  if {![dict exists $allowed $orientation] || ![dict get $allowed $orientation]} {
    lappend failures "$name stands $orientation, which its LEF does not allow"
  }
}

dict for {master count} [dict create smx_tile 8 fakeram_256x128 16 fakeregfile_128x64 2] {
  if {[dict get $counts $master] != $count} {
    lappend failures "[dict get $counts $master] instances of $master, expected $count"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

foreach failure $failures {
  puts "GATE FAIL: $failure"
}
if {[llength $failures] > 0} {
  error "$::env(GATE_STAGE): [llength $failures] macro placement failures"
}
puts "Macro placement passed: $::env(GATE_STAGE), [llength $macros] macros"
