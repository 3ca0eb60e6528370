# Tile pins
source [file join [file dirname [info script]] .. common pins.tcl]

# Chunk input and P output
# They face the score buffers and the output strip on the west edge, lane by lane
# from the south, so each lane's logic lies in a band of its own.
set west {}
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane == 4} {
    lappend west in_valid stall_next p_valid_out
  }
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend west "in_data\[$bit\]"
  }
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend west "p_data_out\[$bit\]"
  }
}
place_edge_pins $west west M4 0.02 0.98

# Chunk maximum, broadcast, row sum, clock and scan
# They face the max unit channel on the east edge. The chain runs from scan_in at
# the south end to scan_out at the north end.
set east [concat scan_in rst_n bc_valid bc_half [port_names bc_max*] [port_names bc_shift*] \
  [port_names max_out*] clk scan_en nan_seen inf_seen sum_valid [port_names sum_out*] scan_out]
place_edge_pins $east east M4 0.05 0.95

# Every port must have its place
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED}} {
    error "port [$bterm getName] has no place on the tile's edges"
  }
}
