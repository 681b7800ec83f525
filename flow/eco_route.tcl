# Detailed routing on a routed database, shared by the repair stages

# The detailed router misreads some of its own wires when it reads a routed
# database (DRT-1010, "non-orthogonal wire", OpenROAD issue 3385): a path
# that starts with a wire extension, as at the pin stubs on the SRAMs' and
# the die's edges, gets joined to the next path, and each worker that meets
# one stops the run. Dropping only the 2,257 nets with an extension left
# 704,635 violations after the first pass and 691,816 after the second, so
# the first route of a session routes every signal net again from its
# guides. Later routes in the same session keep the router's own copy of
# the design and route only what changed.
proc drop_signal_wires {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    odb::dbWire_destroy $wire
    incr dropped
  }
  puts "eco: $dropped nets routed again from their guides"
}

# Should a net still be misread, the router names it and stops; it loses
# its wires too and the route starts again.
proc eco_detailed_route {route_args} {
  if {![info exists ::eco_design_read]} {
    drop_signal_wires
    set ::eco_design_read 1
  }
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set unread [dict create]
    foreach {line net} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $output] {
      dict set unread $net 1
    }
    if {[dict size $unread] == 0} {
      error "eco: detailed routing failed: $message"
    }
    puts "eco: attempt $attempt: [dict size $unread] nets with wires that the router cannot read, routed again"
    dict for {name _} $unread {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "eco: the router named net $name, which is not in the design"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  error "eco: detailed routing still fails after [expr {$attempt - 1}] attempts"
}
