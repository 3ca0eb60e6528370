# Synthesis of one level, run by the flow as SYNTH_SCRIPT
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)] {
  lappend dont_use_args -dont_use $cell
}

# Kit cells as black boxes
# The RTL instantiates the clock gate cell by name, and the black box keeps it as it is.
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# RTL
read_slang --top $top --compat=vcs --ignore-assertions {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# slang leaves init values on registers, which have no reset value in the kit
setattr -unset init

# Generic synthesis
set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten {*}$synth_args

# Register names
# Every flop is named after the RTL register bit that it holds, so equivalence
# checks can pair registers by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# Combinational mapping
if {$::env(ABC_AREA)} {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints

abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
check -assert -mapped

# Cell counts
proc count_cells {pattern} {
  set text [tee -q -s result.string select -count {*}$pattern]
  return [lindex $text 0]
}

set total [count_cells {t:*}]
set flops [count_cells {t:DFF* t:SDF*}]
set gates [count_cells {t:ICG*}]
set ties [count_cells {t:TIEHI* t:TIELO*}]
set buffers [count_cells {t:BUF* t:HB*}]
set logic [expr {$total - $flops - $gates - $ties - $buffers}]

set summary [open $reports/synth_cells.txt w]
puts $summary "design         $top"
puts $summary "cells          $total"
puts $summary "flops          $flops"
puts $summary "clock gates    $gates"
puts $summary "combinational  $logic"
puts $summary "buffers        $buffers"
puts $summary "ties           $ties"
close $summary

tee -o $reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noexpr -nohex -nodec $results/1_2_yosys.v
