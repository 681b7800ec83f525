# Detailed routing with every wire held but the changed nets'
#
# Replaces eco_detailed_route of flow/eco_route.tcl, which the base stages
# and the timing rounds keep. The nets to route are those without wires and
# those on the pins of cells that changed since the last route.
# eco/held_route.py routes them in a scratch session in which every other
# wire is a special, fixed shape, and only their wires are copied back.

set ::held_dir [file dirname [file normalize [info script]]]
set ::routed_snapshot $::env(RESULTS_DIR)/6_final.odb
set ::held_serial 0

proc python_step {script args} {
  exec $::env(OPENROAD_EXE) -no_splash -exit -python [file join $::held_dir $script] {*}$args >@ stdout 2>@ stderr
}

proc write_lines {path items} {
  set stream [open $path w]
  foreach item $items {
    puts $stream $item
  }
  close $stream
}

proc read_lines {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not -exact $lines ""]
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [list $db [[$db getChip] getBlock]]
}

# Master, place and connections of every cell but the fillers
proc placed_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

proc is_signal {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Wires in the router's own form (one segment, via or patch a path) are
# copied between databases by the names of their layers, vias and rules
proc copy_wire {source target} {
  set tech [[$::block getDataBase] getTech]
  set wire [$source getWire]
  set rectangles {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rectangles [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $target]
  set pending {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set pending [list [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      continue
    }
    if {$opcode == $odb::dbWireDecoder_RULE} {
      set rule [$::block findNonDefaultRule [[$decoder getRule] getName]]
      if {$rule eq "NULL"} {
        error "held: rule [[$decoder getRule] getName] of net [$source getName] is not in the design"
      }
      lappend pending $rule
      continue
    }
    if {$pending ne {}} {
      $encoder newPath {*}$pending
      set pending {}
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      $encoder addPoint {*}[lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      $encoder addPoint {*}[lrange [$decoder getPoint_ext] 0 2]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$::block findVia [[$decoder getVia] getName]]
      if {$via eq "NULL"} {
        error "held: via [[$decoder getVia] getName] of net [$source getName] is not in the design"
      }
      $encoder addVia $via
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      $encoder addRect {*}[lindex $rectangles 0]
      set rectangles [lrange $rectangles 1 end]
    } else {
      error "held: net [$source getName] has opcode $opcode outside the router's form"
    }
  }
  $encoder end
}

proc copy_wires {path names} {
  lassign [open_block $path] db block
  foreach name $names {
    set source [$block findNet $name]
    set target [$::block findNet $name]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} {
      error "held: net $name has no wire in $path"
    }
    copy_wire $source $target
  }
  odb::dbDatabase_destroy $db
}

# Cells that differ from the last routed state in master, place or pins
proc changed_cells {before} {
  set changed {}
  dict for {name state} [placed_states $::block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
    }
  }
  return $changed
}

proc eco_detailed_route {route_args} {
  incr ::held_serial
  set label ${::eco_round}_route$::held_serial
  lassign [open_block $::routed_snapshot] snapshot_db snapshot
  set before [placed_states $snapshot]

  # A cell added, resized or moved has all its nets routed again, and a
  # cell that only changed connections the nets on the pins that changed,
  # old and new
  set reroute [dict create]
  foreach name [changed_cells $before] {
    set inst [$::block findInst $name]
    set whole [expr {![dict exists $before $name]}]
    if {!$whole} {
      lassign [dict get $before $name] master location orient pins
      set whole [expr {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location
                       || [$inst getOrient] ne $orient}]
    }
    set index 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      # Net names hold backslashes, so they are kept as list elements
      set names [list [expr {$net eq "NULL" ? "" : [$net getName]}]]
      if {!$whole} {
        set old [lindex $pins $index]
        if {$old eq [lindex $names 0]} {
          set names {}
        } else {
          lappend names $old
        }
      }
      foreach net_name $names {
        set other [$::block findNet $net_name]
        if {$net_name ne "" && $other ne "NULL" && [is_signal $other]} {
          dict set reroute $net_name $other
        }
      }
      incr index
    }
  }
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Other nets without wires (the incremental global route leaves some so)
  # take their last routed wires again
  set restored {}
  foreach net [signal_nets_without wires] {
    if {![dict exists $reroute [$net getName]]} {
      set old [$snapshot findNet [$net getName]]
      if {$old ne "NULL" && [$old getWire] ne "NULL"} {
        lappend restored [$net getName]
      }
    }
  }
  odb::dbDatabase_destroy $snapshot_db
  if {$restored ne {}} {
    copy_wires $::routed_snapshot $restored
    puts "eco: $label: [llength $restored] nets take their last routed wires again"
  }
  route_unguided
  set nets [lmap net [signal_nets_without wires] {$net getName}]
  puts "eco: $label: [llength $nets] nets routed with every other wire held"
  if {$nets eq {}} {
    return
  }

  set scratch $::env(RESULTS_DIR)/eco_${label}
  write_db ${scratch}_in.odb
  write_lines ${scratch}_nets.txt $nets
  write_lines ${scratch}_restored.txt $restored
  python_step held_route.py ${scratch}_in.odb ${scratch}_nets.txt ${scratch}_out.odb \
    --threads $::env(NUM_CORES) --route-args $route_args --clear-guides ${scratch}_restored.txt
  copy_wires ${scratch}_out.odb $nets
  file delete ${scratch}_in.odb ${scratch}_nets.txt ${scratch}_restored.txt ${scratch}_out.odb

  set unrouted [signal_nets_without wires]
  if {[llength $unrouted] > 0} {
    error "eco: [llength $unrouted] nets have no wires after detailed routing: [net_names $unrouted]"
  }
  set ::routed_snapshot $::env(RESULTS_DIR)/eco_${::eco_round}_routed.odb
  write_db $::routed_snapshot
}
