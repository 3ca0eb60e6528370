# Macro placement by master and index
source $::env(TOP_FLOW_DIR)/geometry.tcl

set geometry [top_geometry]
set block [ord::get_db_block]

# Generate indices in an instance name, such as 3 and 1 in g_buffer[3].u_buffer.g_set[1].u_ram.u_ram
proc bracket_indices {name} {
  set indices {}
  foreach {- index} [regexp -all -inline {\[(\d+)\]} [string map {\\ {}} $name]] {
    lappend indices $index
  }
  return $indices
}

# Tiles: u_tileN
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "smx_tile"} {
    continue
  }
  if {![regexp {u_tile(\d+)$} [$inst getName] -> index]} {
    utl::error FLW 711 "Tile instance [$inst getName] has no index"
  }
  lassign [dict get $geometry tiles $index] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  incr placed
}

# Score buffers: buffer b and set s from the generate indices
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "fakeram_256x128"} {
    continue
  }
  set indices [bracket_indices [$inst getName]]
  if {[llength $indices] != 2} {
    utl::error FLW 712 "SRAM instance [$inst getName] has no buffer and set index"
  }
  lassign $indices buffer set
  lassign [dict get $geometry srams $buffer $set] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  incr placed
}

# Statistics banks: bank b from the generate index
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "fakeregfile_128x64"} {
    continue
  }
  set indices [bracket_indices [$inst getName]]
  if {[llength $indices] != 1} {
    utl::error FLW 715 "Register file instance [$inst getName] has no bank index"
  }
  lassign [dict get $geometry regfiles [lindex $indices 0]] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  incr placed
}

if {$placed != 26} {
  utl::error FLW 713 "Placed $placed macros, expected 26"
}

# Macro locations as placed
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    utl::info FLW 714 [format "%-48s %-20s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  }
}
