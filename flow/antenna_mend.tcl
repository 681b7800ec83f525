# Antenna mends on a routed database, for the clean stage (route_clean.tcl)
# and the ECO round (eco/round.tcl), beside macro_diodes.tcl, which they
# source first: nets whose macro diodes join their pins' wires too high are
# routed again, and pins within a margin of an antenna limit get a diode.
# Callers set ::block and ::eco_stem and source eco_pass.tcl and
# eco_route.tcl.

# Nets whose macro pins' diodes join their wires too high (diode_joins.py,
# in a session of its own on a written copy of the database). Callers set
# ::eco_stem.
proc macro_diode_join_nets {label} {
  set copy $::env(RESULTS_DIR)/${::eco_stem}_joins_$label.odb
  set list $::env(REPORTS_DIR)/${::eco_stem}_joins_$label.txt
  write_db $copy
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -python $::env(FLOW_DIR)/diode_joins.py $copy $list \
    --lef {*}$::env(ADDITIONAL_LEFS) >@ stdout 2>@ stderr
  file delete $copy
  set nets {}
  set file [open $list]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "macro diodes: diode_joins.py names net $name, which is not in the design"
    }
    lappend nets $net
  }
  close $file
  return $nets
}

# Those nets lose their wires and guides and are routed again, with every
# other wire kept, up to three times while the estimate still lists any and
# the list changes (a net routed again alone in the same surroundings comes
# out the same). Returns the nets still listed.
proc macro_diode_mend_joins {route_args} {
  set nets [macro_diode_join_nets 0]
  set previous {}
  for {set round 1} {$round <= 3 && [llength $nets] > 0} {incr round} {
    set names [lsort [lmap net $nets {$net getName}]]
    if {$names eq $previous} {
      break
    }
    set previous $names
    puts "macro diodes: round $round, [llength $nets] nets routed again: [net_names $nets 20]"
    route_nets_again $nets $route_args
    set nets [macro_diode_join_nets $round]
  }
  return $nets
}

# Nets that lose their wires and guides, get new guides from an incremental
# global route, and are routed again with every other wire kept
proc route_nets_again {nets route_args} {
  global_route -start_incremental -allow_congestion
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
  }
  global_route -end_incremental -allow_congestion
  eco_detailed_route $route_args
}

# Cell and macro inputs whose antenna ratio, partial or cumulative, by
# check_antennas, stands within a margin (in percent) of its limit on some
# layer; with a margin of 0, the pins that check_antennas fails. The
# stricter antenna deck counts gate and metal areas a little differently
# and read cell inputs up to 203.7 where check_antennas read just under
# 200; repair_antennas -ratio_margin left those in place.
proc antenna_margin_pins {margin report} {
  check_antennas -verbose -report_file $report
  set pins [dict create]
  set pin ""
  set ratio ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line match name]} {
      set pin $name
      set ratio ""
    } elseif {[regexp {^\s*(?:Partial|Cumulative) (?:side )?area ratio:\s+([0-9.]+)} $line match value]} {
      set ratio $value
    } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+) \(} $line match limit]} {
      if {$pin ne "" && $ratio ne "" && $limit > 0 && $ratio > $limit * (1.0 - $margin / 100.0)} {
        dict set pins $pin 1
      }
      set ratio ""
    }
  }
  close $file
  set iterms {}
  foreach name [dict keys $pins] {
    set slash [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna margin: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antenna margin: no connected pin $name"
    }
    lappend iterms $iterm
  }
  return $iterms
}

# Diodes beside the given pins, named margin_diode_N from the first free N,
# legalized by the caller. They are made under their own name: the router
# keeps the names of instances that it has seen, and a diode renamed after
# it was made stopped the detailed route (DRT-0297).
proc margin_diodes_add {pins} {
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL"} {
    error "margin diodes: no master $::macro_diode_master"
  }
  if {![info exists ::margin_diode_next]} {
    set ::margin_diode_next 0
  }
  set added {}
  foreach pin $pins {
    while {[$::block findInst "margin_diode_$::margin_diode_next"] ne "NULL"} {
      incr ::margin_diode_next
    }
    set diode [odb::dbInst_create $::block $master "margin_diode_$::margin_diode_next"]
    lassign [macro_diode_place $pin] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$pin getNet]
    lappend added $diode
  }
  return $added
}
