# Threshold-voltage mix of a level's standard cells
# Usage: openroad -exit -no_init scripts/vt_mix.tcl with VT_ODB and VT_LEVEL; exits 1 when the mix
# is outside SLVT <= 32% and RVT >= 30% of the cells.

read_db $::env(VT_ODB)
set counts [dict create L 0 SL 0 R 0]
set total 0

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE" && ![string match "CORE_*" [$master getType]]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    continue
  }
  dict incr counts $flavour
  incr total
}

set slvt [expr {100.0 * [dict get $counts SL] / $total}]
set rvt [expr {100.0 * [dict get $counts R] / $total}]
set lvt [expr {100.0 * [dict get $counts L] / $total}]
puts [format "%s: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $::env(VT_LEVEL) $total $slvt $lvt $rvt]

set failures 0
if {$slvt > 32.0} {
  puts [format "FAIL  SLVT %.1f%% of cells, above 32%%" $slvt]
  incr failures
}
if {$rvt < 30.0} {
  puts [format "FAIL  RVT %.1f%% of cells, below 30%%" $rvt]
  incr failures
}
puts "[expr {2 - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
