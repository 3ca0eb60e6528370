# Abstract views of a routed level for the level above

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set stage $::env(VIEW_STAGE)
file mkdir $::env(VIEW_DIR)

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
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_${corner} -cell_name $name $::env(VIEW_DIR)/${name}_${corner}.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${name}.lef
}
