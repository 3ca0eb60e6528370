# Leakage recovery on the routed database by Vt swaps alone

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] routed_parasitics.tcl]

set start [clock seconds]

# Inputs
set database $::env(RESULTS_DIR)/$::env(VT_IN).odb
if {![file exists $database]} {
  puts "VT FAIL no database $database"
  exit 1
}
set constraints [env_var_or_empty VT_SDC]
if {$constraints ne "" && ![file exists $constraints]} {
  puts "VT FAIL no constraints $constraints"
  exit 1
}

load_design $::env(VT_IN).odb 5_1_grt.sdc
if {$constraints ne ""} {
  set ::clock_tree_built 1
  read_sdc $constraints
}
set_propagated_clock [all_clocks]

# OCV
# The constraints carry the 5% derate already; we set it again so that the slacks have it
# whichever constraints were read. The timer keeps derates per mode, so FF hold is derated too,
# as in sign-off.
set late_derate 1.05
set_timing_derate -late $late_derate
set_timing_derate -early 0.95

read_routed_parasitics $::env(VT_OUT)_before

# Margins, in ps: VT_SETUP_MARGIN and VT_HOLD_MARGIN where given, else the repair's
set setup_margin 0
if {[env_var_exists_and_non_empty VT_SETUP_MARGIN]} {
  set setup_margin $::env(VT_SETUP_MARGIN)
} elseif {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN]} {
  set setup_margin $::env(SETUP_SLACK_MARGIN)
}
set hold_margin 0
if {[env_var_exists_and_non_empty VT_HOLD_MARGIN]} {
  set hold_margin $::env(VT_HOLD_MARGIN)
} elseif {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN]} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
}
puts "VT margins: setup $setup_margin ps at SS, hold $hold_margin ps"

# TT leakage by cell
# The kit's Liberty has no cell_leakage_power, so we take its leakage group without a condition,
# the state average, for VDD.
set kit_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob -nocomplain $kit_libraries/asap7sc7p5t_*_{L,SL,R}VT_TT_nldm_2*.lib*]
if {[llength $libraries] < 15} {
  puts "VT FAIL [llength $libraries] TT Liberty files of the 15 for LVT, SLVT and RVT"
  exit 1
}
set leakage [dict create]
foreach library $libraries {
  set scale 1e-12
  set cell ""
  set value ""
  set group 0
  set conditional 0
  set lines [exec zcat -f $library | grep -E {^\s*(cell ?\(|leakage_power|value :|when :|related_pg_pin)}]
  foreach line [split $lines "\n"] {
    if {[regexp {leakage_power_unit\s*:\s*"?1(\w+)"?} $line -> unit]} {
      set scale [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1.0} $unit]
      continue
    }
    regexp {cell ?\((\S+)\)} $line -> cell
    regexp {value :\s*([^;\s]+)} $line -> value
    if {[string match "*leakage_power (*" $line]} {
      set group 1
      set conditional 0
    }
    if {[string match "*when :*" $line]} {
      set conditional 1
    }
    if {[string match "*related_pg_pin :*" $line]} {
      if {$group && !$conditional && [string match "*VDD*" $line]} {
        dict set leakage $cell [expr {$value * $scale}]
      }
      set group 0
    }
  }
}

# Vt mix and TT leakage
proc report_mix {label} {
  global leakage
  set counts [dict create SL 0 L 0 R 0]
  set total 0
  set power 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {($type ne "CORE" && ![string match "CORE_*" $type])
        || $type in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      continue
    }
    dict incr counts $flavour
    incr total
    if {[dict exists $leakage [$master getName]]} {
      set power [expr {$power + [dict get $leakage [$master getName]]}]
    }
  }
  puts [format "VT %s: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%, TT leakage %.5f mW" $label $total \
    [expr {100.0 * [dict get $counts SL] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {1e3 * $power}]]
}

puts "VT cells counted as scripts/vt_mix.tcl counts them: clock tree, clock gates, buffers and tie\
  cells in, taps, fillers and decaps out"
report_mix before
report_routed_figures VT before
set setup_before [worst_path_slack slow max]

# Flavours from fast to slow
set flavours {SL L R}

proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst arc delay at SS, in ps
proc cell_delay {cell} {
  set worst 0.0
  foreach edge [concat {*}[get_timing_edges -of_objects $cell]] {
    if {[$edge role] in {hold removal width period}} {
      continue
    }
    foreach property {delay_max_rise delay_max_fall} {
      set delay [get_property $edge $property]
      if {[string is double -strict $delay] && $delay > $worst} {
        set worst $delay
      }
    }
  }
  return $worst
}

# Clock cells
# Cells that drive a clock net keep their flavour, and so do the tree's dummy loads, which sit on a
# clock net and drive nothing: a swap would move the tree's balance.
set clock_cells [dict create]
set dummy_loads 0
foreach inst [[ord::get_db_block] getInsts] {
  set drives 0
  set clock_drive 0
  set clock_load 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set drives 1
      set clock_drive [expr {$clock_drive || [$net getSigType] eq "CLOCK"}]
    } elseif {[$net getSigType] eq "CLOCK"} {
      set clock_load 1
    }
  }
  if {$clock_drive || ($clock_load && !$drives)} {
    dict set clock_cells [string map {\\ {}} [$inst getName]] 1
    incr dummy_loads [expr {!$clock_drive}]
  }
}
puts "VT clock cells kept: [expr {[dict size $clock_cells] - $dummy_loads}] drive a clock net,\
  $dummy_loads dummy loads"

# Clock path nets up to the root
proc clock_path_nets {pin} {
  set nets {}
  while {[llength $nets] < 64} {
    set net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
    if {[llength $net] != 1} {
      break
    }
    lappend nets $net
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set pin {}
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    foreach input $inputs {
      if {[sta::is_clock $input]} {
        lappend pin $input
      }
    }
    if {[llength $pin] != 1} {
      break
    }
  }
  return $nets
}

# Critical structures
# The one-cycle loops, the max broadcast and the p_ready path pull toward SLVT and were closed
# with the flavours they have. We keep their cells in those flavours, and the cells that load
# their nets as well, since input capacitance differs by flavour, so their delays stay as closed.
set critical [dict create]

proc keep_structure {label direction pins {side_inputs 0}} {
  global critical
  if {[llength $pins] == 0} {
    puts "VT FAIL no pins found for the $label"
    exit 1
  }
  if {$direction eq "to"} {
    set cells [get_fanin -flat -only_cells -to $pins]
  } else {
    set cells [get_fanout -flat -only_cells -from $pins]
  }
  # With side_inputs, the fanin of the structure's other inputs is kept as well: the timer carries
  # the worst slew of all of a cell's inputs to its output, so a slower side input slows the next
  # stage of the path (trial vt-top-3, where p_ready's OA21 and the buffer after it moved 0.3 ps
  # with no swapped cell on the path).
  if {$side_inputs} {
    set inputs {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        lappend inputs $pin
      }
    }
    set cells [concat $cells [get_fanin -flat -only_cells -to $inputs]]
  }
  set outputs [get_pins -quiet -of_objects $cells -filter "direction == output"]
  set nets [get_nets -quiet -of_objects $outputs]
  set loads [get_cells -quiet -of_objects [lsearch -all -inline -not -exact $nets NULL]]
  foreach cell [concat $cells $loads] {
    dict set critical [get_full_name $cell] 1
  }
  puts "VT $label: [llength $cells] cells, [llength $loads] on its nets, kept in their flavours"
}

if {$::env(DESIGN_NAME) eq "smx_tile"} {
  keep_structure "running-sum loop" to [get_pins -quiet u_running_sum.sum_out*_reg/D]
  keep_structure "max broadcast into the tile" from [get_ports -quiet bc_*]
  keep_structure "max broadcast to the lanes" from [get_pins -quiet broadcast_max*_reg/Q*]
} else {
  keep_structure "max merge loop" to [get_pins -quiet {u_max_unit.loop_max*_reg/D
    u_max_unit.bc_max*_reg/D u_max_unit.bc_shift*_reg/D}]
  keep_structure "max broadcast to the tiles" from [get_pins -quiet {u_max_unit.bc_max*_reg/Q*
    u_max_unit.bc_shift*_reg/Q* u_max_unit.bc_half*_reg/Q*}]
  keep_structure "p_ready path" from [get_ports -quiet p_ready] 1
  # Sign-off counts an input's budget from the late arrival of the register nearest the mean of
  # the layout it reads, which read setup -31.9 ps at SS on the recovered top of run closure-8,
  # score_valid into u_score_input.g_slice[7].u_gate.u_icg/ENA through five cells swapped to RVT,
  # where this script's view kept its margin (closure-6: -27.7 ps from stat_ready). The paths of
  # the score port's control inputs and of stat_ready keep their flavours.
  keep_structure "score control and stat_ready paths" from [get_ports -quiet {score_valid score_row[*]
    score_half score_first score_last stat_ready}]
}

# Port budgets count from a reference register's clock pin, so the registers on its clock path
# keep their flavour too: their clock pin capacitance would move the budget of every port.
set references {}
set file [open $::env(RESULTS_DIR)/5_1_grt.sdc]
foreach {match name} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]] {
  lappend references $name
}
close $file
if {[array exists ::clock_arrival::chosen]} {
  foreach pin [array names ::clock_arrival::chosen] {
    lappend references [sta::get_full_name $::clock_arrival::chosen($pin)]
  }
}
set reference_nets {}
foreach name [lsort -unique $references] {
  lappend reference_nets {*}[clock_path_nets [get_pins $name]]
}
foreach cell [get_cells -quiet -of_objects $reference_nets] {
  dict set critical [get_full_name $cell] 1
}
puts "VT reference pins of the port budgets: [lsort -unique $references],\
  [llength $reference_nets] nets on their clock paths"
puts "VT cells kept for the critical structures and the reference clock paths: [dict size $critical]"

# The gates and registers on p_ready are clocked on purpose, and their setup margin is the
# smallest at the top, so the cells that load their clock paths keep their flavour too: in trial
# vt-top-3 the swaps of such loads moved these gates' clock by a fraction of a ps, and their
# enables' slack with it, with no swapped cell on the data path.
if {$::env(DESIGN_NAME) ne "smx_tile"} {
  set ready_clock_nets {}
  foreach cell [get_cells -quiet [get_fanout -flat -only_cells -from [get_ports -quiet p_ready]]] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend ready_clock_nets {*}[clock_path_nets $pin]
      }
    }
  }
  set ready_clock_nets [lsort -unique $ready_clock_nets]
  set before [dict size $critical]
  foreach cell [get_cells -quiet -of_objects $ready_clock_nets] {
    dict set critical [get_full_name $cell] 1
  }
  puts "VT clock paths of the p_ready gates and registers: [llength $ready_clock_nets] nets,\
    [expr {[dict size $critical] - $before}] more cells kept"
}

# Misses new or worse than known
proc find_misses {known} {
  global setup_margin hold_margin
  set misses [dict create]
  foreach check {setup hold} {
    if {$check eq "setup"} {
      set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $setup_margin]
    } else {
      set paths [find_timing_paths -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_margin]
    }
    # The next search frees these paths, so they are read in full here
    foreach path $paths {
      set key "$check [get_full_name [get_property $path endpoint]]"
      set slack [get_property $path slack]
      if {([dict exists $misses $key] && $slack >= [lindex [dict get $misses $key] 0])
          || ([dict exists $known $key] && $slack >= [lindex [dict get $known $key] 0] - 0.01)} {
        continue
      }
      set pins {}
      foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
      }
      dict set misses $key [list $slack $pins]
    }
  }
  utl::teeStringBegin
  report_check_types -max_slew -violators -max_count 100000
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      set key "slew $pin"
      if {![dict exists $known $key] || $slack < [lindex [dict get $known $key] 0] - 0.01} {
        dict set misses $key [list $slack [get_pins $pin]]
      }
    }
  }
  return $misses
}

# Swapped cells near a miss
# The registers on the clock paths of its start and end count too, since their clock pin
# capacitance shifts the skew.
proc miss_cells {key pins} {
  global origin
  set instance_pins {}
  foreach pin $pins {
    if {![$pin is_top_level_port]} {
      lappend instance_pins $pin
    }
  }
  set pins $instance_pins
  set nets {}
  if {[lindex $key 0] ne "slew"} {
    foreach end [lsort -unique [list [lindex $pins 0] [lindex $pins end]]] {
      if {$end eq ""} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end]] {
        if {[sta::is_clock $pin]} {
          lappend nets {*}[clock_path_nets $pin]
        }
      }
    }
  }
  lappend nets {*}[lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pins] NULL]
  set cells [dict create]
  if {[llength $nets]} {
    foreach cell [get_cells -quiet -of_objects $nets] {
      if {[dict exists $origin $cell]
          && [get_property $cell ref_name] ne [dict get $origin $cell]} {
        dict set cells $cell 1
      }
    }
  }
  return [dict keys $cells]
}

set baseline [find_misses {}]
puts "VT misses before: [llength [dict keys $baseline setup*]] setup, [llength [dict keys $baseline hold*]]\
  hold, [llength [dict keys $baseline slew*]] slew"

# Candidates
# XOR, XNOR and half adders keep their flavour, since the kit's RVT fast views lack arcs that the
# slow ones have.
set origin [dict create]
set reasons [dict create]
set twins [dict create]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $ref -> base flavour]
      || [regexp {^(FILLER|DECAP|TAPCELL)} $base]} {
    continue
  }
  dict set origin $cell $ref
  set name [get_full_name $cell]
  if {[dict exists $clock_cells $name]} {
    dict set reasons $cell clock
  } elseif {[regexp {^(XOR|XNOR|HA)} $base]} {
    dict set reasons $cell arcs
  } elseif {[dict exists $critical $name]} {
    dict set reasons $cell critical
  }
}

set undone 0
set short_slack {}
for {set step 1} {$step <= 2} {incr step} {
  set candidates {}
  foreach cell [dict keys $origin] {
    if {[dict exists $reasons $cell]} {
      continue
    }
    set ref [get_property $cell ref_name]
    regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $ref -> base flavour
    set index [expr {[lsearch $flavours $flavour] + 1}]
    if {$index >= [llength $flavours]} {
      continue
    }
    set twin_name ${base}_ASAP7_75t_[lindex $flavours $index]
    if {![dict exists $twins $twin_name]} {
      dict set twins $twin_name [lindex [get_lib_cells -quiet */$twin_name] 0]
    }
    set twin [dict get $twins $twin_name]
    if {$twin eq "" || ![dict exists $leakage $ref] || ![dict exists $leakage $twin_name]} {
      dict set reasons $cell twin
      continue
    }
    set gain [expr {[dict get $leakage $ref] - [dict get $leakage $twin_name]}]
    if {$gain <= 0.0} {
      dict set reasons $cell twin
      continue
    }
    lappend candidates [list $cell $ref $twin $gain]
  }
  if {[llength $candidates] == 0} {
    break
  }

  # SS delay lost by each candidate, measured with all of them swapped at once, which slows their
  # input slews too and so errs on the safe side
  set before [dict create]
  foreach entry $candidates {
    dict set before [lindex $entry 0] [cell_delay [lindex $entry 0]]
  }
  foreach entry $candidates {
    replace_cell [lindex $entry 0] [lindex $entry 2]
  }
  set ranked {}
  foreach entry $candidates {
    lassign $entry cell ref twin gain
    set loss [expr {$late_derate * max(0.1, [cell_delay $cell] - [dict get $before $cell])}]
    lappend ranked [list $cell $ref $twin $gain $loss [expr {$gain / $loss}]]
  }
  foreach entry $candidates {
    replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 1]] 0]
  }
  set ranked [lsort -real -decreasing -index 5 $ranked]
  puts "VT step $step: [llength $ranked] candidates"

  # Rounds down the ranking
  set rounds $::env(VT_ROUNDS)
  set size [expr {max(1, ([llength $ranked] + $rounds - 1) / $rounds)}]
  for {set round 1} {($round - 1) * $size < [llength $ranked]} {incr round} {
    set first [expr {($round - 1) * $size}]
    set swapped {}
    set short 0
    foreach entry [lrange $ranked $first [expr {$first + $size - 1}]] {
      lassign $entry cell ref twin gain loss
      set slack [cell_slack $cell]
      if {$slack - $loss < $setup_margin} {
        dict set reasons $cell slack
        lappend short_slack [list $slack $loss]
        incr short
      } else {
        lappend swapped $entry
      }
    }
    foreach entry $swapped {
      replace_cell [lindex $entry 0] [lindex $entry 2]
    }

    # Undo by cell slack, worst-ranked half first
    set back 0
    for {set pass 1} {$pass <= 8} {incr pass} {
      set broken {}
      set kept {}
      foreach entry $swapped {
        if {[cell_slack [lindex $entry 0]] < $setup_margin} {
          lappend broken $entry
        } else {
          lappend kept $entry
        }
      }
      if {[llength $broken] == 0} {
        break
      }
      set count [expr {$pass == 8 ? [llength $broken] : ([llength $broken] + 1) / 2}]
      set broken [lsort -real -increasing -index 5 $broken]
      foreach entry [lrange $broken 0 [expr {$count - 1}]] {
        replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 1]] 0]
        dict set reasons [lindex $entry 0] undone
      }
      incr back $count
      set swapped [concat $kept [lrange $broken $count end]]
    }

    # Undo by endpoints
    set guard 0
    for {set pass 1} {$pass <= 6} {incr pass} {
      set misses [find_misses $baseline]
      if {[dict size $misses] == 0} {
        break
      }
      set cells [dict create]
      dict for {key entry} $misses {
        foreach cell [miss_cells $key [lindex $entry 1]] {
          dict set cells $cell 1
        }
      }
      set count [dict size $cells]
      foreach cell [dict keys $cells] {
        replace_cell $cell [lindex [get_lib_cells */[dict get $origin $cell]] 0]
        dict set reasons $cell undone
      }
      puts "VT step $step round $round: [dict size $misses] new misses\
        ([lindex [dict keys $misses] 0]), $count cells back"
      incr guard $count
      if {$count == 0} {
        puts "VT FAIL new misses that no swapped cell explains: [lrange [dict keys $misses] 0 9]"
        exit 1
      }
    }
    incr undone [expr {$back + $guard}]
    puts [format "VT step %d round %d: %d ranked, %d short of slack, %d swapped, %d back by cell slack,\
      %d back by endpoints" $step $round [expr {min($size, [llength $ranked] - $first)}] $short \
      [expr {[llength $swapped] + $back}] $back $guard]
  }
  report_mix "after step $step"
}

# After
report_routed_figures VT after
report_mix after
set misses [find_misses $baseline]
set setup_after [worst_path_slack slow max]

# Swaps by flavour
set swaps [dict create]
set masters [dict create]
dict for {cell ref} $origin {
  set now [get_property $cell ref_name]
  if {$now ne $ref} {
    regexp {_ASAP7_75t_(SL|L|R)$} $ref -> from
    regexp {_ASAP7_75t_(SL|L|R)$} $now -> to
    dict incr swaps "$from to $to"
    dict set masters [[sta::sta_to_db_inst $cell] getName] $now
  }
}
set total_swaps [tcl::mathop::+ 0 {*}[dict values $swaps]]
set pairs [join [lmap {pair count} $swaps {format "%s %d" $pair $count}] {, }]
puts "VT swaps: $total_swaps ($pairs), $undone taken back on the way"

# What stopped further swaps
foreach flavour {L SL} label {LVT SLVT} {
  set left [dict create clock 0 arcs 0 critical 0 twin 0 slack 0 undone 0]
  dict for {cell ref} $origin {
    if {[regexp "_ASAP7_75t_${flavour}\$" [get_property $cell ref_name]]
        && [dict exists $reasons $cell]} {
      dict incr left [dict get $reasons $cell]
    }
  }
  puts [format "VT %s cells left: %d clock cells, %d XOR, XNOR or HA, %d on the critical structures,\
    %d without a slower twin that leaks less, %d short of SS slack, %d taken back" $label {*}[dict values $left]]
}
if {[llength $short_slack]} {
  set slacks [lsort -real [lmap entry $short_slack {lindex $entry 0}]]
  set losses [lsort -real [lmap entry $short_slack {lindex $entry 1}]]
  set middle [expr {[llength $slacks] / 2}]
  puts [format "VT stopped: %d cells have SS slack under their loss plus the %s ps margin (median slack\
    %.1f ps, 90th percentile %.1f ps, median loss %.1f ps)" [llength $slacks] $setup_margin \
    [lindex $slacks $middle] [lindex $slacks [expr {[llength $slacks] * 9 / 10}]] [lindex $losses $middle]]
}
puts "VT run time [expr {[clock seconds] - $start}] s"

# Checks before the write
if {$setup_after < min($setup_margin, $setup_before) - 0.01} {
  puts [format "VT FAIL setup at SS %.1f ps, under %.1f ps" $setup_after \
    [expr {min($setup_margin, $setup_before)}]]
  exit 1
}
if {[dict size $misses]} {
  puts "VT FAIL [dict size $misses] misses new or worse than before: [lrange [dict keys $misses] 0 9]"
  exit 1
}

# Write
# OpenRCX reorders the wires it extracts and drops the detailed router's patches with it, so the
# swaps go onto a fresh read of VT_IN, not into the database in memory.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $database
set block [[$fresh getChip] getBlock]
dict for {name master} $masters {
  [$block findInst $name] swapMaster [$fresh findMaster $master]
}
odb::write_db $fresh $::env(RESULTS_DIR)/$::env(VT_OUT).odb
puts "VT wrote $::env(VT_OUT).odb: [dict size $masters] swaps on the wires of $::env(VT_IN).odb"
