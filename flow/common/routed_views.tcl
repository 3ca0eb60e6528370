# Abstract views of a routed level for the level above

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set stage $::env(VIEW_STAGE)
file mkdir $::env(VIEW_DIR)

# Functional views by default; the top's shift views carry the timing of scan_en
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
if {$mode eq "func"} {
  set sdc $::env(FUNC_SDC)
  set view ${name}_${corner}
} else {
  set sdc $::env(SHIFT_SDC)
  set view ${name}_shift_${corner}
}

# One corner a session, since a model written with several corners loaded takes
# the slow clock-to-output at every one.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_spef $::env(RESULTS_DIR)/$stage.spef

# Views leave out the port drivers, since write_timing_model would add the clock
# driver's delay to every arc.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $view -cell_name $name $::env(VIEW_DIR)/$view.lib
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${name}.lef
}
