# Scan flops in place of the plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  error "no scan enable port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]

# Each DFFHQNx<n> becomes the SDFHx<n> of its flavour under the same name. The
# masters differ in pins, so the flop is made anew rather than swapped. SI stays
# open until the chains are stitched after global placement.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend left "[$inst getName] $master_name"
  }
}

# Flops with other masters (asynchronous set or reset, latches) stay out of the chains
puts "Scan flops swapped in: $swapped, registers left out: [llength $left]"
foreach entry $left {
  puts "Left out of scan: $entry"
}
