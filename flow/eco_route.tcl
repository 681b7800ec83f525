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

# Signal nets with two pins or more, and no wires or no route guides
proc signal_nets_without {what} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {($what eq "guides" && [llength [$net getGuides]] == 0)
        || ($what eq "wires" && [$net getWire] eq "NULL")} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_names {nets {most 10}} {
  set names [lmap net [lrange $nets 0 [expr {$most - 1}]] {$net getName}]
  if {[llength $nets] > $most} {
    lappend names "..."
  }
  return [join $names " "]
}

# The incremental global router gives guides only to some of the nets that
# were made before it started: after one pass, 178 nets of new repair and
# clock buffers had neither guides nor wires, and the detailed router,
# which routes from guides, ended clean without them (seventh run of the
# repair stage). A plain global route routes the nets that have no guides
# and keeps the others' (1,235 nets in 76 s in a trial on that database).
proc route_unguided {} {
  set unguided [signal_nets_without guides]
  if {[llength $unguided] == 0} {
    return
  }
  puts "eco: [llength $unguided] nets without route guides, routed globally: [net_names $unguided]"
  global_route -allow_congestion
  set unguided [signal_nets_without guides]
  if {[llength $unguided] > 0} {
    error "eco: [llength $unguided] nets still have no route guides: [net_names $unguided]"
  }
}

# Should a net still be misread, the router names it and stops; it loses
# its wires too and the route starts again. Every net must come out with
# wires: the router's clean end does not show it.
proc eco_detailed_route {route_args} {
  route_unguided
  if {![info exists ::eco_design_read]} {
    drop_signal_wires
    set ::eco_design_read 1
  }
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      set unrouted [signal_nets_without wires]
      if {[llength $unrouted] > 0} {
        error "eco: [llength $unrouted] nets have no wires after detailed routing: [net_names $unrouted]"
      }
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

# Extraction at both corners' extremes into two SPEF files, in a session of
# its own on a copy of the database (extract_spef.tcl): extract_parasitics
# drops the router's minimum-area patches from the database it works on.
proc extract_in_own_session {copy slow fast} {
  write_db $copy
  set ::env(EXTRACT_DB) $copy
  set ::env(EXTRACT_SLOW) $slow
  set ::env(EXTRACT_FAST) $fast
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/extract_spef.tcl >@ stdout 2>@ stderr
  file delete $copy
}

# Loads a routed database from the results with its wires first written in
# the router's own form (eco/wire_paths.py), so that the router reads them
# and each pass routes only the nets it changed; as the ECO rounds do.
proc load_reencoded_design {odb sdc stem} {
  set start $::env(RESULTS_DIR)/${stem}_start.odb
  file copy -force $::env(RESULTS_DIR)/$odb $start
  exec $::env(OPENROAD_EXE) -no_splash -exit -python $::env(FLOW_DIR)/../eco/wire_paths.py $start >@ stdout 2>@ stderr
  load_design ${stem}_start.odb $sdc
  file delete $start
  set ::eco_design_read 1
}

# Places of all cells before a pass's edits: location and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc routed_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Nets that lose their wires after a pass's edits and legalization, from
# the changed cells and their states before the edits (cell_state: master,
# then the net on each pin in order). A cell that was added, resized, or
# left off its old place loses the wires of all its nets. A cell that only
# changed connections (a buffer on one of its pins, swapped pins) keeps its
# place, so only the nets on the pins whose net changed lose theirs; its
# other nets, a register's clock net above all, keep their routes. A net
# that a cell's pin left keeps a wire to that pin, so it is routed again
# too. In the release 1.4 base, a hold buffer on a register's scan input
# and another on a reset pin had the whole clock net of six u_control
# registers routed again after the clock step had judged it, and its slew
# at the slow corner went from 0.148 to 0.366 ns (0.202 ns at the typical
# corner at sign-off, against 150 ps).
proc rerouted_nets {changed before places} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst $changed {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    set current [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    set old {}
    set whole 1
    if {[dict exists $before $name]} {
      set old [lrange [dict get $before $name] 1 end]
      set whole [expr {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
                       || [dict get $places $name] ne [concat [$inst getLocation] [$inst getOrient]]}]
    }
    foreach iterm [$inst getITerms] now $current was $old {
      if {!$whole && $now eq $was} {
        continue
      }
      set net [$iterm getNet]
      if {[routed_net $net]} {
        dict set nets $now $net
      }
    }
    # Nets that a pin of this cell left
    foreach was $old {
      if {$was ne "" && [lsearch -exact $current $was] < 0} {
        set net [$block findNet $was]
        if {[routed_net $net]} {
          dict set nets $was $net
        }
      }
    }
  }
  return $nets
}
