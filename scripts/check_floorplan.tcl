# Floorplan and scan targets of a placed level
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl with CHECK_LEVEL, CHECK_ODB,
# CHECK_CONFIG (the level's config.mk) and CHECK_SYNTH_AREA (um2 after synthesis, tile only).

set level $::env(CHECK_LEVEL)
set failures 0
set passes 0

proc verdict {ok what} {
  global failures passes
  if {$ok} {
    incr passes
    puts "pass  $what"
  } else {
    incr failures
    puts "FAIL  $what"
  }
}

proc config_value {name} {
  set text [read [open $::env(CHECK_CONFIG)]]
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $text -> value]} {
    return ""
  }
  return $value
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

# Side of a port pin: the die edge its shape touches
proc pin_side {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMax] >= [$die yMax]} { return north }
      if {[$box yMin] <= [$die yMin]} { return south }
    }
  }
  return none
}

proc pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Ports on their sides and layers
# Each rule: glob pattern, side, allowed layers
proc check_ports {rules} {
  global block
  set wrong {}
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set matched 0
    foreach {pattern side layers} $rules {
      if {[string match $pattern $name]} {
        set matched 1
        incr checked
        set found_side [pin_side $bterm]
        set found_layers [pin_layers $bterm]
        set bad_layers [lmap layer $found_layers {expr {$layer in $layers ? [continue] : $layer}}]
        if {$found_side != $side || [llength $bad_layers] > 0} {
          lappend wrong "$name ($found_side on $found_layers)"
        }
        break
      }
    }
    if {!$matched} {
      lappend wrong "$name (no rule)"
    }
  }
  verdict [expr {[llength $wrong] == 0}] "port sides and layers, $checked ports[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"
}

# Supply pins on their layer
proc check_supply_layer {layer} {
  global block
  set layers {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      lappend layers {*}[pin_layers $bterm]
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers == [list $layer]}] "supply pins on $layer (found: $layers)"
}

# Scan chains: walk from each head port through the scan inputs of the flops, across port
# buffers and through a tile from its scan_in to its scan_out
proc next_on_chain {net seen tail} {
  # Breadth first through buffers and hold delay cells, since repair may split a flop's loads over
  # several of them
  set nets [list $net]
  set visited {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[$net getName] in $visited} {
      continue
    }
    lappend visited [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SI" && [$inst getName] ni $seen} {
        return [list flop $inst]
      }
      if {$pin == "scan_in" && [[$inst getMaster] getType] == "BLOCK"} {
        return [list block $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] == $tail} {
        return [list tail ""]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

proc check_chains {heads_tails} {
  global block
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "CORE" && [$master isSequential] && ![string match "ICG*" [$master getName]]} {
      lappend flops $inst
    }
  }
  set plain [lmap inst $flops {expr {[string match "SDF*" [[$inst getMaster] getName]] ? [continue] : [$inst getName]}}]
  set chained 0
  foreach {head tail} $heads_tails {
    set net [[$block findBTerm $head] getNet]
    set length 0
    set seen {}
    set blocks {}
    set ends 0
    while {$net != "NULL"} {
      lassign [next_on_chain $net $seen $tail] kind inst
      if {$kind == ""} {
        break
      }
      if {$kind == "tail"} {
        set ends 1
        break
      }
      if {$kind == "flop"} {
        incr length
        lappend seen [$inst getName]
        set net [[$inst findITerm QN] getNet]
      } else {
        lappend blocks [$inst getName]
        set net [[$inst findITerm scan_out] getNet]
      }
    }
    verdict $ends "chain $head to $tail, $length flops[expr {[llength $blocks] ? " and [join $blocks]" : ""}]"
    incr chained $length
  }
  set synchronizers [llength [lmap name $plain {expr {[string match "*reset*sync.stages*" $name] ? $name : [continue]}}]]
  verdict [expr {[llength $plain] == $synchronizers}] "flops left out of scan are reset synchronizers only ([llength $plain] plain, $synchronizers in reset synchronizers)"
  verdict [expr {$chained + [llength $plain] == [llength $flops]}] "every scan flop on a chain ($chained of [expr {[llength $flops] - [llength $plain]}])"
}

if {$level == "smx_tile"} {
  # Tile: 58% starting utilization on M1 to M5, power pins on M5
  set synth_area $::env(CHECK_SYNTH_AREA)
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set start [expr {100.0 * $synth_area / $core_area}]
  verdict [expr {abs($start - 58.0) <= 1.5}] [format "starting utilization %.1f%% (target 58%%)" $start]
  verdict [expr {[config_value MAX_ROUTING_LAYER] == "M5"}] "top routing layer [config_value MAX_ROUTING_LAYER] (M5)"
  check_supply_layer M5
  check_ports {
    in_* west {M4} stall_next west {M4} p_* west {M4}
    bc_* east {M4} max_out* east {M4} sum_* east {M4} nan_seen east {M4} inf_seen east {M4}
    clk east {M4} rst_n east {M4} scan_* east {M4}
  }
  check_chains {scan_in scan_out}
} else {
  # Top: 2:1 outline, ports west and north, macros by band, channels, M1 to M7
  set ratio [expr {$die_height / $die_width}]
  verdict [expr {abs($ratio - 2.0) <= 0.02}] [format "outline %.1f x %.1f um, height over width %.3f (2:1)" $die_width $die_height $ratio]
  verdict [expr {[config_value MAX_ROUTING_LAYER] == "M7"}] "top routing layer [config_value MAX_ROUTING_LAYER] (M7)"
  check_supply_layer M9
  check_ports {
    score_* west {M4 M6} p_* west {M4 M6} stat_* west {M4 M6}
    reg_* north {M5 M7} scan_* north {M5 M7} clk north {M5 M7} rst_n north {M5 M7}
  }

  # Macros: all fixed, SRAM pairs facing each other
  set tiles {}
  set srams {}
  set regfiles 0
  set loose {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] != "BLOCK"} {
      continue
    }
    if {[$inst getPlacementStatus] != "FIRM" && [$inst getPlacementStatus] != "LOCKED" && [$inst getPlacementStatus] != "FIXED"} {
      lappend loose [$inst getName]
    }
    switch -glob $master {
      smx_tile { lappend tiles $inst }
      fakeram_256x128 { lappend srams $inst }
      fakeregfile_128x64 { incr regfiles }
    }
  }
  verdict [expr {[llength $tiles] == 8 && [llength $srams] == 16 && $regfiles == 2}] "macros: [llength $tiles] tiles, [llength $srams] SRAMs, $regfiles register files"
  verdict [expr {[llength $loose] == 0}] "macros fixed ([llength $loose] not: [lrange $loose 0 4])"

  # fakeram pins lie on its west edge in R0, so a pair faces when one is R0 and the other MY
  set facing 0
  foreach inst $srams {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set pin_x [expr {$orient in {R0 MX} ? [$box xMin] : [$box xMax]}]
    foreach other $srams {
      if {$other == $inst} { continue }
      set other_box [$other getBBox]
      set other_orient [$other getOrient]
      set other_pin_x [expr {$other_orient in {R0 MX} ? [$other_box xMin] : [$other_box xMax]}]
      set gap [expr {abs($pin_x - $other_pin_x) / double($units)}]
      set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      if {$orient != $other_orient && $gap > 2.0 && $gap <= 12.0 && $overlap_y > 0} {
        incr facing
        break
      }
    }
  }
  verdict [expr {$facing == 16}] "SRAM pin edges facing a shared channel ($facing of 16)"

  # Channels between neighbouring tiles
  set widest 0.0
  foreach inst $tiles {
    set box [$inst getBBox]
    set nearest_x 1e9
    set nearest_y 1e9
    foreach other $tiles {
      if {$other == $inst} { continue }
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
        set nearest_x [expr {min($nearest_x, ([$other_box xMin] - [$box xMax]) / double($units))}]
      }
      if {[$other_box yMin] >= [$box yMax] && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin])} {
        set nearest_y [expr {min($nearest_y, ([$other_box yMin] - [$box yMax]) / double($units))}]
      }
    }
    foreach gap [list $nearest_x $nearest_y] {
      if {$gap < 1e9} {
        set widest [expr {max($widest, $gap)}]
      }
    }
  }
  verdict [expr {$widest > 0.0 && $widest <= 12.0}] [format "widest channel between tiles %.2f um (at most 12)" $widest]

  # Keep-outs: no standard-cell row runs under a macro or within a micron of its edge
  set crowded 0
  foreach inst [concat $srams $tiles] {
    set box [$inst getBBox]
    set margin $units
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > [$box xMin] - $margin && [$row_box xMin] < [$box xMax] + $margin &&
          [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
        incr crowded
        break
      }
    }
  }
  verdict [expr {$crowded == 0}] "keep-outs: $crowded macros with rows under them or within 1 um"

  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lappend chains "scan_in\[8\]" "scan_out\[8\]"
  check_chains $chains
}

puts "$passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
