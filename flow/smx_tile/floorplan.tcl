# Tile outline from the synthesized cell area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core of the given utilization and height-to-width ratio
set core_area [expr {$cell_area / ($::env(TILE_UTILIZATION) / 100.0)}]
set core_width [expr {sqrt($core_area / $::env(TILE_ASPECT))}]
set core_height [expr {$core_width * $::env(TILE_ASPECT)}]

# Die on the top's grid
# The width is a whole number of sites and of M5 pitches (0.432 um), the height of
# rows and M4 pitches (2.16 um), so every copy at the top sits on tracks. The core
# keeps 0.864 um at each side and four rows at top and bottom.
set margin_x 0.864
set margin_y 1.08
set die_width [format %.3f [expr {0.432 * round(($core_width + 2 * $margin_x) / 0.432)}]]
set die_height [format %.3f [expr {2.16 * round(($core_height + 2 * $margin_y) / 2.16)}]]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y \
  [format %.3f [expr {$die_width - $margin_x}]] [format %.3f [expr {$die_height - $margin_y}]]]

set utilization [expr {100.0 * $cell_area / (($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y))}]
puts [format "Tile die %.3f x %.3f um for %.1f um2 of cells, core utilization %.1f%%" \
  $die_width $die_height $cell_area $utilization]
