# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/scan_chains.txt

proc scan_term {name} {
  set block [ord::get_db_block]
  if {[string first / $name] >= 0} {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
      error "no instance for scan terminal $name"
    }
    return [$inst findITerm [file tail $name]]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc term_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc term_net {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {/ _ [ _ ] _} [$term getName]]"]
    $term connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# Hands the tail over from its constant driver to the chain. Port buffers and the
# buffer that synthesis put behind the constant stay, so the walk goes back through
# buffers with a single load until it reaches the tie cell.
proc stitch_tail {tail net} {
  set load $tail
  while {[set old [$load getNet]] ne "NULL"} {
    set driver [net_driver $old]
    set loads [expr {[llength [$old getITerms]] + [llength [$old getBTerms]] - ($driver ne "")}]
    if {$driver eq ""} {
      $load disconnect
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && $loads == 1} {
      set load [input_term $inst]
      continue
    }
    if {![regexp {^TIE(HI|LO)} $master]} {
      error "scan tail [$tail getName] is driven by [$inst getName], not by a constant"
    }
    $load disconnect
    if {$loads == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
    }
    break
  }
  $load connect $net
}

# Instance name as the netlist writes it, without the database's escapes
proc flop_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc excluded_from_end {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Serpentine order of instances from the corner nearest a point
proc serpentine {insts start} {
  set count [llength $insts]
  if {$count == 0} {
    return {}
  }
  set places {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend places [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]

  # Band height that balances the runs across against the steps within a band
  set band [expr {max(1.0, sqrt(3.0 * ($right - $left + 1) * ($top - $bottom + 1) / $count))}]
  lassign $start start_x start_y
  set upward [expr {abs($start_y - $bottom) <= abs($start_y - $top)}]
  set eastward [expr {abs($start_x - $left) <= abs($start_x - $right)}]

  set keyed {}
  foreach place $places {
    lassign $place inst x y
    set from_start [expr {$upward ? $y - $bottom : $top - $y}]
    set index [expr {int($from_start / $band)}]
    set along [expr {($eastward ^ ($index % 2)) ? $x - $left : $right - $x}]
    lappend keyed [list $index $along $inst]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}]
}

# Chains by clock
# SCAN_CHAINS holds a triple for each chain: clock, head and tail. The head is a port
# or an INSTANCE/PIN output that feeds the first SI, the tail a port or an INSTANCE/PIN
# input that the last QN drives. Chains of one clock take equal runs of its order.
set chains {}
foreach {clock head tail} $::env(SCAN_CHAINS) {
  dict lappend chains $clock [list $head $tail]
}

set excluded [expr {[info exists ::env(SCAN_END_EXCLUDE)] ? $::env(SCAN_END_EXCLUDE) : {}}]
set report [open $report_file w]
set number 0

dict for {clock ends} $chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  set order [serpentine $flops [term_center [scan_term [lindex $ends 0 0]]]]
  set runs [llength $ends]
  set total [llength $order]

  for {set run 0} {$run < $runs} {incr run} {
    lassign [lindex $ends $run] head tail
    set first [expr {$run * $total / $runs}]
    set last [expr {($run + 1) * $total / $runs - 1}]
    set members [lrange $order $first $last]

    # SCAN_END_EXCLUDE lists name patterns of flops that must not end a chain, such
    # as the first stage of a synchronizer.
    set end [expr {[llength $members] - 1}]
    set swap $end
    while {$swap >= 0 && [excluded_from_end [flop_name [lindex $members $swap]] $excluded]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "every flop of the chain to $tail is excluded from its end"
    }
    if {$swap != $end} {
      set kept [lindex $members $swap]
      lset members $swap [lindex $members $end]
      lset members $end $kept
    }

    # Every link runs from QN to SI, so each flop takes the inverse of the one before.
    set net [term_net [scan_term $head]]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [term_net [$inst findITerm QN]]
    }
    stitch_tail [scan_term $tail] $net

    puts $report "chain $number clock $clock from $head to $tail, [llength $members] flops"
    puts $report "  position, flop, its state against the bit shifted in (the tail gets it inverted once a flop)"
    set position 0
    foreach inst $members {
      set polarity [expr {$position % 2 ? "inverted" : "true"}]
      puts $report "  $position [flop_name $inst] $polarity"
      incr position
    }
    puts "Scan chain $number on $clock: $head -> [llength $members] flops -> $tail"
    incr number
  }
}
close $report
