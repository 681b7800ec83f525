# Detoured clock nets on a routed database, for the repair stage
# (route_eco.tcl) and the clean stage (route_clean.tcl): a clock net whose
# wire runs more than twice its pins' half-perimeter and 300 um beyond it
# (flow/detours.py) loses its wires and guides and is routed again, with
# every other wire kept, as the clean stage does for its mends. Callers
# source eco_route.tcl and antenna_mend.tcl and set ::block.
#
# The global route of the congested block sends some clock nets round
# the SRAM columns (nine in release 1.5's route stage, 540 to 2,430 um
# beyond their half-perimeter), and a repair pass can do the same to the
# nets it routes; the slew at their registers then breaks the typical
# corner's 150 ps. Routed again with the other nets' guides kept, eight of
# those nine came out at 25% to 80% of their first guides' length.

# The detoured clock nets, by detours.py in a session of its own on a
# written copy of the database
proc clock_detour_nets {label} {
  set list $::env(REPORTS_DIR)/clock_nets_$label.txt
  set detoured $::env(REPORTS_DIR)/clock_detours_$label.txt
  set clocks [lmap net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    $net getName
  }]
  set file [open $list w]
  puts $file [join $clocks "\n"]
  close $file
  write_db $::env(RESULTS_DIR)/clock_detours_$label.odb
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -python $::env(FLOW_DIR)/detours.py \
    $::env(RESULTS_DIR)/clock_detours_$label.odb $list $detoured >@ stdout 2>@ stderr
  file delete $::env(RESULTS_DIR)/clock_detours_$label.odb
  set file [open $detoured]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set nets [lmap name $names {expr {$name eq "" ? [continue] : [$::block findNet $name]}}]
  if {"NULL" in $nets} {
    error "clock detours: detours.py names a net that is not in the design: $names"
  }
  return $nets
}

# Routes the detoured clock nets again, once (route_nets_again,
# antenna_mend.tcl). Returns how many were routed; the caller extracts
# the wires again when any were.
proc reroute_clock_detours {label route_args} {
  set nets [clock_detour_nets $label]
  puts "clock detours: $label: [llength $nets] clock nets routed again: [net_names $nets 20]"
  if {[llength $nets] > 0} {
    route_nets_again $nets $route_args
  }
  return [llength $nets]
}
