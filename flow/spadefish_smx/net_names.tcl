# Nets named like an instance
# The netlist writer would declare a wire and a cell of one name, which no Verilog reader
# accepts, so such a net is renamed before the final report writes the netlist, DEF and SPEF.

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instances $name]} {
    continue
  }
  if {[string match clkbuf_* $name]} {
    set new_name [string map {clkbuf_ clknet_} $name]
  } else {
    set new_name ${name}_net
  }
  if {[$block findNet $new_name] ne "NULL" || [dict exists $instances $new_name]} {
    error "cannot rename net $name: $new_name is taken"
  }
  $net rename $new_name
  incr renamed
}
puts "Nets renamed: $renamed"

if {$renamed} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
