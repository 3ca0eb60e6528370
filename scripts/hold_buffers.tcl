# Hold buffers of the top, counted by cause, in one mode at FF
# Usage: sta -exit scripts/hold_buffers.tcl with HOLD_MODE (func or shift), HOLD_TOP_RUN (a sign-off
# run folder of the top, with layout/final.v and parasitics/FF.spef) and HOLD_TILE_VIEW (the tile's
# fast Liberty view that the top was signed off with). It prints one line a hold buffer for
# scripts/hold_buffers.py:
#   buffer NAME CAUSE DELAY_PS SLACK_PS
# where CAUSE says where its chain starts and ends, DELAY_PS is the buffer's own delay (none
# where it has no arrival in the mode) and
# SLACK_PS the worst hold slack, in sign-off's constraints of the mode, of the endpoints that the
# buffer reaches through other hold buffers ("none" where no timed endpoint is reached).
#
# The flow names the buffers of hold repair hold*. The causes, first match wins:
#   input_port   the chain starts at a top input port, or at a buffer whose input is one
#   tile_output  the chain starts at an output pin of a tile
#   tile_input   an endpoint of the chain is a tile's input pin
#   scan_in      every endpoint of the chain is a flop's scan input (SI)
#   register     the rest: paths between the top's own registers and gates

set mode $::env(HOLD_MODE)
set top_run $::env(HOLD_TOP_RUN)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL  missing $path"
    exit 1
  }
  return $path
}

foreach flavour {LVT SLVT RVT} {
  foreach path [glob $kit/asap7sc7p5t_*_${flavour}_FF_nldm_2*.lib*] {
    read_liberty $path
  }
}
read_liberty [need $kit/fakeram_256x128.lib]
read_liberty [need $kit/fakeregfile_128x64.lib]
read_liberty [need $::env(HOLD_TILE_VIEW)]
read_verilog [need $top_run/layout/final.v]
link_design spadefish_smx
read_spef [need $top_run/parasitics/FF.spef]
set ::clock_tree_built 1
read_sdc flow/spadefish_smx/$mode.sdc
set_propagated_clock [all_clocks]

# A top port, as against a pin: OpenSTA's handles name their type
proc is_port {object} {
  return [string match *_p_Port $object]
}

proc is_hold {cell} {
  return [string match hold* [get_name $cell]]
}

# The driver of a pin's net: a pin or a port
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne ""} {
    return [lindex $driver 0]
  }
  set port [get_ports -quiet -of_objects $net]
  if {$port ne ""} {
    return [lindex $port 0]
  }
  return ""
}

proc input_pin {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
}
proc output_pin {cell} {
  return [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
}

# The start of a buffer's chain: the first driver upstream that is no hold buffer
proc chain_root {cell} {
  while {1} {
    set driver [net_driver [input_pin $cell]]
    if {$driver eq ""} {
      return ""
    }
    if {[is_port $driver]} {
      return $driver
    }
    set up [get_cells -of_objects $driver]
    if {![is_hold $up]} {
      return $driver
    }
    set cell $up
  }
}

# The load pins past a buffer's chain: every load downstream that is not a hold buffer's input
proc chain_sinks {cell} {
  set sinks {}
  set todo [list $cell]
  while {[llength $todo]} {
    set cell [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net [get_nets -quiet -of_objects [output_pin $cell]]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[is_hold $load_cell]} {
        lappend todo $load_cell
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc is_tile {cell} {
  return [string match smx_tile [get_property $cell ref_name]]
}

proc cause {root sinks} {
  if {$root ne ""} {
    if {[is_port $root]} {
      return input_port
    }
    set root_cell [get_cells -of_objects $root]
    if {[is_tile $root_cell]} {
      return tile_output
    }
    set in [input_pin $root_cell]
    if {$in ne "" && [llength [get_pins -quiet -of_objects $root_cell -filter "direction == input"]] == 1} {
      set up [net_driver $in]
      if {$up ne "" && [is_port $up]} {
        return input_port
      }
    }
  }
  set all_scan 1
  foreach sink $sinks {
    set sink_cell [get_cells -of_objects $sink]
    if {[is_tile $sink_cell]} {
      return tile_input
    }
    if {[get_property $sink lib_pin_name] ne "SI"} {
      set all_scan 0
    }
  }
  if {$all_scan && [llength $sinks]} {
    return scan_in
  }
  return register
}

set count 0
foreach cell [get_cells hold*] {
  set root [chain_root $cell]
  set sinks [chain_sinks $cell]
  set worst ""
  foreach sink $sinks {
    set slack [get_property $sink slack_min]
    if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  set in [input_pin $cell]
  set out [output_pin $cell]
  # The buffer's own delay: the earliest arrival at its output less that at its input
  # (none where the mode leaves the buffer without an arrival, such as scan_en held in func)
  if {[catch {expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}} delay]} {
    set delay none
  } else {
    set delay [format %.2f $delay]
  }
  if {$worst eq ""} {
    set worst none
  } else {
    set worst [format %.2f $worst]
  }
  puts [format "buffer %s %s %s %s" [get_full_name $cell] [cause $root $sinks] $delay $worst]
  incr count
}
if {$count == 0} {
  puts "FAIL  no hold buffers found"
  exit 1
}
puts "hold buffers read: $count in $mode"
