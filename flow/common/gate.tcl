# Flow gate on one stage's database in one mode

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "GATE FAIL: $message"
}

set checks $::env(GATE_CHECKS)
set legal [expr {[info exists ::env(GATE_LEGAL)] && $::env(GATE_LEGAL)}]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(GATE_STAGE).odb
set block [ord::get_db_block]

# Constraints that name nothing
utl::teeStringBegin
read_sdc $::env(GATE_SDC)
set sdc_log [utl::teeStringEnd]
if {"sdc" in $checks} {
  foreach line [split $sdc_log "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
      fail "[file tail $::env(GATE_SDC)]: $line"
    }
  }
}

# Open scan inputs
# Until the chains are stitched, SI pins are open and pass as unconstrained endpoints.
set open_scan {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
    lappend open_scan "[$inst getName]/SI"
  }
}
if {"chains" in $checks && [llength $open_scan] > 0} {
  fail "[llength $open_scan] scan flops have no SI connection, such as [lindex $open_scan 0]"
}

# Timing setup
# check_setup -verbose prints a warning line for each kind of problem, followed by
# the names it concerns.
if {"setup" in $checks} {
  utl::teeStringBegin
  check_setup -verbose
  set setup_log [utl::teeStringEnd]
  set problems {}
  set heading ""
  foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      dict set problems $heading {}
    } elseif {$heading ne "" && [string trim $line] ne ""} {
      dict lappend problems $heading [string trim $line]
    }
  }
  set open_names [lmap pin $open_scan {string map {\\ {}} $pin}]

  # Asynchronous inputs have no input delay, only a bound from the pin (set_max_delay), which
  # the timer must report for each of them
  set async_inputs [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
  foreach port $async_inputs {
    if {[get_ports -quiet $port] eq ""} {
      fail "asynchronous input $port is not a port"
      continue
    }
    set path [find_timing_paths -from [get_ports $port] -path_delay max]
    if {[llength $path] == 0 || [get_property [lindex $path 0] endpoint] eq ""} {
      fail "asynchronous input $port has no bounded path"
    }
  }

  dict for {heading names} $problems {
    if {[string match "*missing set_input_delay*" $heading]} {
      set kept {}
      foreach name $names {
        if {$name ni $async_inputs} {
          lappend kept $name
        }
      }
      set names $kept
      if {[llength $names] == 0} {
        continue
      }
    }
    if {[string match "*unconstrained endpoints*" $heading] && "chains" ni $checks} {
      set others {}
      foreach name $names {
        if {$name ni $open_names} {
          lappend others $name
        }
      }
      if {[llength $others] == 0} {
        continue
      }
      set names $others
    }
    fail "check_setup: $heading [lrange $names 0 4]"
  }
}

# Supply pins and grid
if {"supply" in $checks} {
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$unconnected < 5} {
          puts "No $type net on [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    fail "$unconnected supply pins are not on a supply net"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set grid_args [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$grid_args} message]} {
      fail "power grid of [$net getName]: $message"
    }
  }
}

# Placement
# Before detailed placement the movable cells overlap, so only the fixed ones are
# checked, in this session's copy with the others taken out.
if {"placement" in $checks} {
  if {!$legal} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        odb::dbInst_destroy $inst
      }
    }
  }
  if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
  }
}

if {[llength $failures] > 0} {
  error "$::env(GATE_STAGE) with [file tail $::env(GATE_SDC)]: [llength $failures] gate failures"
}
puts "Gate passed: $::env(GATE_STAGE) with [file tail $::env(GATE_SDC)], checks $checks"
