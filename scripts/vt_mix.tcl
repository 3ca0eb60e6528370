# Threshold-voltage mix of a level's standard cells
# Usage: openroad -exit -no_init scripts/vt_mix.tcl with VT_ODB and VT_LEVEL; exits 1 when the mix
# is outside SLVT <= 32% and RVT >= 30% of the cells, unless VT_JUDGE is 0.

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
set label FAIL
if {[info exists ::env(VT_JUDGE)] && $::env(VT_JUDGE) eq "0"} {
  set label "NOTE"
}
if {$slvt > 32.0} {
  puts [format "%s  SLVT %.1f%% of cells, above 32%%" $label $slvt]
  incr failures
}
if {$rvt < 30.0} {
  puts [format "%s  RVT %.1f%% of cells, below 30%%" $label $rvt]
  incr failures
}
# VT_JUDGE=0 reports the mix of a level before its leakage recovery, which the requirement does
# not judge; the recovered level is judged.
if {[info exists ::env(VT_JUDGE)] && $::env(VT_JUDGE) eq "0"} {
  puts "$::env(VT_LEVEL): before recovery, reported and not judged ($failures of 2 bounds outside)"
  exit 0
}
puts "[expr {2 - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
