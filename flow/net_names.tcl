# Nets that share an instance's name break Verilog readers (a net and an
# instance share one name space in a module). The tie nets of ties.tcl are
# named after their tie cell, so rename each such net before the final
# netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "net_names: renamed $renamed nets that shared an instance's name"
