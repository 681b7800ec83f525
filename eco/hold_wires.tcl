# Routed wires held as FIXED while a round routes the nets that it changed.
# The router rips up no FIXED wire, so its repair iterations cannot move
# the wires of the nets held.
# Wires are in the router's own form here (wire_paths.py): each path is a
# segment, a via or a patch.

# The decoder gives Tcl no rectangle, so it is read from the wire's opcodes
proc wire_rectangles {wire} {
  set rectangles {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rectangles [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
        [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
    }
  }
  return $rectangles
}

proc wire_paths_of {wire} {
  set rectangles [wire_rectangles $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      if {$path ne {}} {
        lappend paths $path
      }
      set path [list [$decoder getLayer]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lappend path [list point [$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend path [list point [$decoder getPoint_ext]]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend path [list tech_via [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend path [list via [$decoder getVia]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend path [list rect [lindex $rectangles 0]]
      set rectangles [lrange $rectangles 1 end]
    } else {
      error "hold_wires: net [[$wire getNet] getName] has opcode $opcode outside the router's form"
    }
  }
  if {$path ne {}} {
    lappend paths $path
  }
  return $paths
}

proc set_wire_type {net type} {
  set wire [$net getWire]
  set paths [wire_paths_of $wire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    $encoder newPath [lindex $path 0] $type
    foreach item [lrange $path 1 end] {
      lassign $item kind value
      switch $kind {
        point {$encoder addPoint {*}$value}
        tech_via {$encoder addTechVia $value}
        via {$encoder addVia $value}
        rect {$encoder addRect {*}$value}
      }
    }
  }
  $encoder end
}

# The given signal nets that have wires, held FIXED; returns them
proc hold_routed_wires {nets} {
  set held {}
  foreach net $nets {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set_wire_type $net FIXED
    lappend held $net
  }
  return $held
}

proc release_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      set_wire_type $net ROUTED
    }
  }
}
