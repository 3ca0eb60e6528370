# Routing of the nets that an ECO touched, on a routed database whose incremental global routing
# was opened before the edits (global_route -start_incremental)
#
# route_touched NETS END_ITERATION RETRIES REPORT START destroys the wires of NETS (a dict of name
# and dbNet), closes incremental global routing, and routes in detail. It returns the names of the
# nets whose wires it also destroyed because the router stopped on one of their pins without an
# access point (DRT-1231). It fails on any other stop, on unrouted nets and on any violation left.
# START is the database file that the session read.
#
# The clock trees' root nets carry a non-default rule (double spacing), and the router reads their
# kept wires back and judges them by that rule. Probe resize1 (closure-7's edit on 5_4_eco.odb)
# read 466 metal-spacing violations after the router's first pass, every one on such a net
# against a supply rail and none on a touched net, and the router leaves the wires of nets that
# it did not route alone for its first three passes, so they stood that long (trial
# eco_route_touched). With those nets under the default rule, probe ndr1 read none. Untouched
# nets therefore route under the default rule, and get their own rule back before the database
# is written.
#
# The router writes every such net back under the default rule, with the same shapes: 224 of the
# 225 in the first routing of release 1.1, which sign-off then counts as rerouted. A held net
# whose shapes the router kept gets its wire from START again, so that only nets the router
# really moved differ.

# A wire's shapes as the router encodes them, without the rule marks: the default-rule flag on
# points and vias, and the entries that name a non-default rule
proc wire_shapes {wire} {
  set shapes {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    set opcode [$wire getOpcode $i]
    if {$opcode == 131} {
      continue
    }
    lappend shapes [expr {$opcode & ~64}] [$wire getData $i]
  }
  return $shapes
}

proc route_touched {nets end_iteration retries report start} {
  set block [ord::get_db_block]

  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $nets [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
      lappend held $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  puts "ECO route: [expr {[llength $held] / 2}] untouched nets with a non-default rule route under the default rule"

  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO route: [dict size $nets] nets to route again, $destroyed wires removed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  set route_args [list -output_drc $report -verbose 1 -droute_end_iter $end_iteration]
  foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[env_var_exists_and_non_empty $variable]} {
      lappend route_args $flag $::env($variable)
    }
  }

  # The router can stop on a pin that has no access point, on a net that no edit touched ('signoff
  # help closing': DRT-1231): that net loses its wires too, and routing starts again, at most
  # RETRIES times.
  set access_nets {}
  while {1} {
    file delete -force $report
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name] || [llength $access_nets] >= $retries} {
      error "ECO route: detailed routing stopped: $message"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO route: no instance for the pin $pin_name that has no access point"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "ECO route: the pin $pin_name that has no access point has no net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend access_nets [$net getName]
    puts "ECO route: $pin_name had no access point; net [$net getName] loses its wires, routing again (retry [llength $access_nets])"
  }

  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start
  set start_block [[$start_db getChip] getBlock]
  set kept 0
  set moved {}
  foreach {net rule} $held {
    $net setNonDefaultRule $rule
    set start_net [$start_block findNet [$net getName]]
    set wire [$net getWire]
    if {$start_net eq "NULL" || [$start_net getWire] eq "NULL" || $wire eq "NULL"} {
      error "ECO route: held net [$net getName] has no wire to compare"
    }
    if {[wire_shapes $wire] ne [wire_shapes [$start_net getWire]]} {
      lappend moved [$net getName]
      continue
    }
    odb::dbWire_destroy $wire
    [odb::dbWire_create $net] append [$start_net getWire]
    incr kept
  }
  odb::dbDatabase_destroy $start_db
  puts "ECO route: $kept held nets get their wires from [file tail $start] again, [llength $moved] were moved: $moved"

  if {![design_is_routed]} {
    error "ECO route: the design has unrouted nets"
  }
  set violations 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $file
  }
  puts "ECO route: $violations routing violations left"
  if {$violations > 0} {
    error "ECO route: $violations routing violations left"
  }
  return $access_nets
}
