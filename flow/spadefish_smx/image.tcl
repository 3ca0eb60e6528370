# Picture of the placed top from an off-screen GUI session: macros, pins and the cell density
read_db $::env(IMAGE_DATABASE)
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_heatmap Placement ShowNumbers 0
gui::set_display_controls "Heat Maps/Placement Density" visible true

set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
  -resolution 0.4 $::env(IMAGE_FILE)
exit
