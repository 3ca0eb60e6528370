# Pin placement on the west and north edges, after the power grid so that pins keep off its straps
source $::env(TOP_FLOW_DIR)/geometry.tcl

set geometry [top_geometry]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
lassign [dict get $geometry die] - - die_width die_height
set margin [dict get $geometry margin]

# Hooks run inside a procedure, so what the procedures below share is global
set ::pin_length 0.2
set ::die_height $die_height

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc slice {name first count} {
  set names {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Supply straps on a layer, as intervals across the given axis (um)
proc strap_intervals {layer_name axis} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set intervals {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] != $layer_name} {
          continue
        }
        if {$axis == "y"} {
          lappend intervals [list [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
        } else {
          lappend intervals [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
        }
      }
    }
  }
  return $intervals
}

# Tracks of a layer across the given axis, minus those within a spacing of a strap (um)
proc free_tracks {layer_name axis} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis == "y"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set keep_out [expr {double([$layer getSpacing] + [$layer getWidth]) / $units}]
  set straps [strap_intervals $layer_name $axis]
  set free {}
  foreach track $tracks {
    set t [expr {double($track) / $units}]
    set blocked 0
    foreach strap $straps {
      lassign $strap low high
      if {$t > $low - $keep_out && $t < $high + $keep_out} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free $t
    }
  }
  return $free
}

# The free track nearest to a position, taken out of the list
proc take_track {tracks_name position} {
  upvar 1 $tracks_name tracks
  set best -1
  set distance 1e9
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$low < $high} {
    set mid [expr {($low + $high) / 2}]
    if {[lindex $tracks $mid] < $position} {
      set low [expr {$mid + 1}]
    } else {
      set high $mid
    }
  }
  foreach index [list [expr {$low - 1}] $low] {
    if {$index >= 0 && $index < [llength $tracks]} {
      set d [expr {abs([lindex $tracks $index] - $position)}]
      if {$d < $distance} {
        set distance $d
        set best $index
      }
    }
  }
  set track [lindex $tracks $best]
  set tracks [lreplace $tracks $best $best]
  return $track
}

# Pins spread evenly over [start, end] along an edge, alternating between two layers
proc place_row {names edge layers start end} {
  set count [llength $names]
  set pitch [expr {($end - $start) / $count}]
  set tech [ord::get_db_tech]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % 2}]]
    set width [expr {double([[$tech findLayer $layer_name] getWidth]) / [$tech getDbUnitsPerMicron]}]
    set position [expr {$start + ($index + 0.5) * $pitch}]
    set track [take_track ::free_tracks_$layer_name $position]
    if {$edge == "west"} {
      place_pin -pin_name $name -layer $layer_name -location [list [expr {$::pin_length / 2}] $track] \
        -pin_size [list $::pin_length $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $track [expr {$::die_height - $::pin_length / 2}]] \
        -pin_size [list $width $::pin_length] -force_to_die_boundary
    }
    incr index
  }
  return $pitch
}

set ::free_tracks_M4 [free_tracks M4 y]
set ::free_tracks_M6 [free_tracks M6 y]
set ::free_tracks_M5 [free_tracks M5 x]
set ::free_tracks_M7 [free_tracks M7 x]

# West edge
# Buffer b takes score_data[128b+127:128b] and tile b drives p_data[128b+127:128b], and both sit
# at the height of band b mod 4. The P bits of the four bands close in on the middle of the edge,
# where p_ready and the P control sit with the output bank's clock gates, so the P bits of bands
# 0 and 1 lie above their score bits and those of bands 2 and 3 below them.
proc band_scores {band} {
  return [concat [slice score_data [expr {128 * $band}] 128] [slice score_data [expr {128 * ($band + 4)}] 128]]
}
proc band_p {band} {
  return [concat [slice p_data [expr {128 * $band}] 128] [slice p_data [expr {128 * ($band + 4)}] 128]]
}

set middle [dict get $geometry middle]
set lower [concat [band_scores 0] [band_p 0] [band_scores 1] [band_p 1] \
  score_valid score_ready [bits score_row 7] score_half score_first score_last \
  p_valid [bits p_row 7] p_half]
set upper [concat p_first [bits p_shift 9] \
  stat_valid stat_ready [bits stat_row 7] [bits stat_data 64] \
  [band_p 2] [band_scores 2] [band_p 3] [band_scores 3]]

set p_ready_track [take_track ::free_tracks_M4 $middle]
place_pin -pin_name p_ready -layer M4 -location [list [expr {$::pin_length / 2}] $p_ready_track] \
  -pin_size [list $::pin_length 0.024] -force_to_die_boundary
set lower_pitch [place_row $lower west {M6 M4} $margin [expr {$p_ready_track - 0.1}]]
set upper_pitch [place_row $upper west {M6 M4} [expr {$p_ready_track + 0.1}] [expr {$die_height - $margin}]]

# Neighbours on one layer stand two slots apart, which must leave a free M6 track between them
set west_pitch [expr {min($lower_pitch, $upper_pitch)}]
set west_pins [expr {[llength $lower] + [llength $upper] + 1}]
set m6_pitch [expr {double([[$tech findLayer M6] getPitch]) / $units}]
utl::info FLW 720 [format "West edge: %d pins, pitch %.4f um below p_ready and %.4f um above, %.4f um on one layer" \
  $west_pins $lower_pitch $upper_pitch [expr {2 * $west_pitch}]]
if {2 * $west_pitch < 2 * $m6_pitch} {
  utl::error FLW 721 "West pin pitch [format %.4f $west_pitch] um is too fine for M4 and M6"
}

# North edge
# The register port sits over the west strip and the SRAM block, away from the tiles, which block
# M5. Clock, reset and scan come down the channel between the tile columns, with clk above its
# middle: the tiles take scan_en there with little of its budget left.
set north_pitch 0.384
set west_group [concat scan_in\[8\] reg_rst_n reg_req reg_we [bits reg_addr 8] [bits reg_wdata 32] \
  reg_clk reg_ack [bits reg_rdata 32] scan_out\[8\]]
set west_start [expr {$margin + 2.0}]
set west_end [expr {$west_start + [llength $west_group] * $north_pitch}]
place_row $west_group north {M5 M7} $west_start $west_end
lassign [dict get $geometry channel] channel_west channel_east
if {$west_end > [lindex [dict get $geometry tiles 0] 0]} {
  utl::error FLW 722 "Register port pins overrun the tiles"
}

set channel_middle [expr {($channel_west + $channel_east) / 2}]
set clk_track [take_track ::free_tracks_M5 $channel_middle]
place_pin -pin_name clk -layer M5 -location [list $clk_track [expr {$die_height - $::pin_length / 2}]] \
  -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
set west_of_clk [concat [slice scan_in 0 4] [slice scan_out 0 4] scan_mode rst_n]
set east_of_clk [concat scan_en [slice scan_in 4 4] [slice scan_out 4 4]]
set low [expr {$clk_track - 0.1 - [llength $west_of_clk] * $north_pitch}]
set high [expr {$clk_track + 0.1 + [llength $east_of_clk] * $north_pitch}]
place_row $west_of_clk north {M7 M5} $low [expr {$clk_track - 0.1}]
place_row $east_of_clk north {M7 M5} [expr {$clk_track + 0.1}] $high
if {$low < $channel_west || $high > $channel_east} {
  utl::error FLW 723 "Clock and scan pins overrun the central channel"
}

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 724 "Port [$bterm getName] has no pin"
  }
}
