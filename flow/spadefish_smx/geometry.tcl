# Floorplan geometry of the top, derived from the macro masters (um)

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 701 "No LEF master $name"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Die, tile array, SRAM bands and register files. Every macro sits on the 0.048 um grid of the M4
# and M5 tracks so that its pins land on the top's tracks, and tiles also on whole sites across.
proc top_geometry {} {
  lassign [master_size smx_tile] tile_width tile_height
  lassign [master_size fakeram_256x128] sram_width sram_height
  lassign [master_size fakeregfile_128x64] regfile_width regfile_height

  set grid 0.048
  set tile_x_grid 0.432
  set row 0.27
  set margin 2.16
  set row_channel 12.0
  set column_channel 12.0
  set pair_channel 8.0
  set pair_gap 1.08
  set tile_gap 4.32
  set east_gap 4.32
  set strip_min 18.0
  set regfile_gap 38.0

  # Die: a 2:1 rectangle that holds four tile rows up and the west strip, the SRAM block and two
  # tile columns across; its width is a multiple of the row height
  set row_pitch [snap_down [expr {$tile_height + $row_channel}] $grid]
  set array_height [expr {3 * $row_pitch + $tile_height}]
  set width_for_height [expr {($array_height + 2 * $margin) / 2}]
  set width_for_blocks [expr {2 * $margin + $strip_min + 4 * $sram_width + 2 * $pair_channel + $pair_gap \
                               + $tile_gap + 2 * $tile_width + $column_channel + $east_gap + 4 * $grid}]
  set die_width [snap_up [expr {max($width_for_height, $width_for_blocks)}] $row]
  set die_height [expr {2 * $die_width}]
  set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

  # Tile array: west column tiles 0..3, east column tiles 4..7, row r at band r. The tiles' control
  # pins face east, so the east column keeps a gap to the core edge for their access.
  set array_bottom [snap_down [expr {($die_height - $array_height) / 2}] $grid]
  set east_x [snap_down [expr {$die_width - $margin - $east_gap - $tile_width}] $tile_x_grid]
  set west_x [snap_up [expr {$east_x - $column_channel - $tile_width}] $tile_x_grid]
  set tiles {}
  for {set r 0} {$r < 4} {incr r} {
    set y [expr {$array_bottom + $r * $row_pitch}]
    dict set tiles $r [list $west_x $y]
    dict set tiles [expr {$r + 4}] [list $east_x $y]
  }

  # SRAM pairs, west to east: buffer r (pair A) and buffer r+4 (pair B). Set 0 is mirrored so that
  # both sets' pin edges face the pair's channel.
  set b1_x [snap_down [expr {$west_x - $tile_gap - $sram_width}] $grid]
  set b0_x [snap_down [expr {$b1_x - $pair_channel - $sram_width}] $grid]
  set a1_x [snap_down [expr {$b0_x - $pair_gap - $sram_width}] $grid]
  set a0_x [snap_down [expr {$a1_x - $pair_channel - $sram_width}] $grid]
  set strip [expr {$a0_x - $margin}]
  if {$strip < $strip_min} {
    utl::error FLW 702 "West strip of [format %.2f $strip] um is below $strip_min um"
  }

  # Bands 0 and 1 sit at the bottom of their tile row and bands 2 and 3 at the top, which opens
  # the middle gap for the register files. Where that gap is too short, the bands move out from
  # the middle by the same amount.
  set middle_gap [expr {$row_channel + 2 * ($tile_height - $sram_height)}]
  set spread [snap_up [expr {max(0.0, ($regfile_gap - $middle_gap) / 2)}] $grid]
  set srams {}
  for {set r 0} {$r < 4} {incr r} {
    set row_y [lindex [dict get $tiles $r] 1]
    if {$r < 2} {
      set y [expr {$row_y - $spread}]
    } else {
      set y [snap_down [expr {$row_y + $tile_height - $sram_height + $spread}] $grid]
    }
    if {$y < [lindex $core 1] || $y + $sram_height > [lindex $core 3]} {
      utl::error FLW 703 "SRAM band $r leaves the core"
    }
    dict set srams $r 0 [list $a0_x $y MY]
    dict set srams $r 1 [list $a1_x $y R0]
    dict set srams [expr {$r + 4}] 0 [list $b0_x $y MY]
    dict set srams [expr {$r + 4}] 1 [list $b1_x $y R0]
  }

  # Register files face each other across pair A's channel at mid-height
  set middle [expr {$die_height / 2}]
  set regfile_y [snap_down [expr {$middle - $regfile_height / 2}] $grid]
  set regfiles [dict create \
    0 [list [snap_down [expr {$a0_x + $sram_width - $regfile_width}] $grid] $regfile_y MY] \
    1 [list $a1_x $regfile_y R0]]

  # Channel between the tile columns
  set channel [list [expr {$west_x + $tile_width}] $east_x]

  return [dict create die [list 0 0 $die_width $die_height] core $core margin $margin \
    tile_size [list $tile_width $tile_height] sram_size [list $sram_width $sram_height] \
    regfile_size [list $regfile_width $regfile_height] tiles $tiles srams $srams regfiles $regfiles \
    channel $channel strip $strip middle $middle pair_channels [list [expr {$a0_x + $sram_width}] \
    [expr {$b0_x + $sram_width}]] pair_channel $pair_channel]
}
