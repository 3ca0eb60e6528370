# Picture of a routed clock tree from an off-screen GUI session: clock nets and tree cells over the macros
read_db $::env(IMAGE_DATABASE)

# Clock nets only
foreach group {Signal Power Ground Reset Analog Scan} {
  gui::set_display_controls "Nets/$group" visible false
}
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Tree buffers highlighted
set block [ord::get_db_block]
select -type Inst -name clkbuf* -highlight 0

set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
  -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
exit
