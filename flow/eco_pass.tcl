# Passes of repair on a routed database, for the timing stage
# (route_timing.tcl). The repair stage (route_eco.tcl) holds the same
# procedures in its own text: its run of record predates this file, and a
# change to it would rerun that stage.
#
# It also holds the timing stage's mends of ports and nets, which need
# electrical.tcl.
#
# Callers set ::block, ::eco_stem (the name that the stage's scratch files
# start with) and ::route_args (detailed_route's arguments), and source
# eco_route.tcl first.

# Extraction at both corners' extremes, by capacitance as sign-off scales
# it, in a session of its own on a written copy of the database
# (extract_corners.tcl): extract_parasitics drops the router's minimum-area
# patches from the database it works on (extract_spef.tcl).
proc extract_corners_in_own_session {copy slow fast} {
  write_db $copy
  set ::env(EXTRACT_DB) $copy
  set ::env(EXTRACT_SLOW) $slow
  set ::env(EXTRACT_FAST) $fast
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_DIR)/extract_corners.tcl >@ stdout 2>@ stderr
  file delete $copy
}

# Extracted wires, scaled to each corner's extreme, read back into the
# timer. Repair estimates the nets that it changes from their placement:
# without an estimate to start from, the resizer gives them no wire at all
# (EST-0027).
proc read_extracted_wires {label} {
  set base $::env(RESULTS_DIR)/${::eco_stem}_${label}
  extract_corners_in_own_session ${base}.odb ${base}_slow.spef ${base}_fast.spef
  estimate_parasitics -placement
  read_spef -corner slow ${base}_slow.spef
  read_spef -corner fast ${base}_fast.spef
  file delete ${base}_slow.spef ${base}_fast.spef
}

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  puts "eco: setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# A cell counts as changed when its master or any of its connections
# changed: repair also swaps like pins and clones gates, which leaves the
# master as it was, and the old wires then miss a pin (DRT-0206).
proc cell_state {inst} {
  set state [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}

# One pass: the edits, then only the cells they added or changed are
# legalized (the others LOCKED), only their nets lose their wires and are
# routed again, and the wires are extracted. Returns the count of changed
# cells; a pass that changes nothing routes nothing.
proc eco_pass {label edits} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  set places [cell_places]

  # The incremental router starts ahead of the edits and so follows every
  # net that they make. Started after them (as the repair stage does), it
  # left some new nets without guides, and the plain global route that then
  # gave them guides stopped once with "vector::_M_range_check" (the timing
  # stage's third run, as in the repair stage's eighth); in a scratch session
  # on the repair stage's database, started ahead, it left none.
  global_route -start_incremental -allow_congestion
  uplevel 1 $edits

  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
      lappend changed $inst
    }
  }
  set removed 0
  dict for {name master} $before {
    if {[$::block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  incr ::changed_total [expr {[llength $changed] + $removed}]
  puts "eco: $label: [llength $changed] cells added, resized or reconnected, $removed removed"
  if {[llength $changed] == 0 && $removed == 0} {
    global_route -end_incremental -allow_congestion
    return 0
  }

  # An added or resized cell is nudged by one unit, which marks its nets
  # for the router, and legalization puts it back on a site. Macros stay.
  # A cell that only changed connections stays where it is, held with the
  # unchanged ones: the router, started ahead of the edits, follows its
  # changed nets, and a nudge would give all its nets new guides. In a
  # trial round with every changed cell nudged, the clock nets of four
  # registers that had only gained a hold buffer came out with new wires.
  set moving {}
  foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend moving $inst
    }
  }
  foreach inst $moving {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 1}] $y
    }
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Only placed cells' nets lose their wires: the router learns of a net
  # only through its guides. Of a cell that kept its master and place, only
  # the nets on pins whose net changed (eco_route.tcl).
  set nets [rerouted_nets $changed $before $places]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $label: [dict size $nets] nets routed again"
  global_route -end_incremental -allow_congestion
  eco_detailed_route $::route_args

  read_extracted_wires $label
  report_state "after $label (extracted)"
  return [expr {[llength $changed] + $removed}]
}

# Antennas: nets routed again can break the rule again. Returns the rounds
# of repair that ran.
proc antenna_rounds {} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    eco_detailed_route $::route_args
    incr rounds
  }
  return $rounds
}

proc is_antenna_cell {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Loads of a net other than antenna diodes, which sign-off counts as
# capacitance but not as fanout; OpenSTA counts them as both
proc logic_loads {net driver} {
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $driver && [$load isInputSignal] && ![is_antenna_cell [$load getInst]]} {
      lappend loads $load
    }
  }
  return $loads
}

# Fanout misses that remain once the diodes are left out
proc logic_fanout_misses {} {
  set misses {}
  foreach violator [dict get [electrical_violators] fanout] {
    lassign $violator pin limit value
    set driver [db_iterm $pin]
    if {[llength [logic_loads [$driver getNet] $driver]] > $limit} {
      lappend misses $violator
    }
  }
  return $misses
}

# The last look of a stage, ECO round or change at the electrical limits,
# on its final extracted wires: a slew, capacitance, signal fanout (the
# antenna diodes left out) or SRAM output miss still there stops it, so
# that no database with one goes on to the GDS. The passes mend such
# misses as they arise, but a route after the last mend, such as the one
# that gave bank 5's A_DIN[30] 0.715 ns of slew on release 1.5's base,
# can leave one.
proc electrical_guard {label} {
  set misses {}
  set found [electrical_violators]
  foreach kind {slew capacitance} {
    foreach violator [dict get $found $kind] {
      lassign $violator pin limit value
      lappend misses "$kind $value over $limit at $pin"
    }
  }
  foreach violator [logic_fanout_misses] {
    lassign $violator pin limit value
    lappend misses "fanout $value over $limit at $pin"
  }
  foreach violator [macro_output_misses] {
    lassign $violator pin limit value
    lappend misses "capacitance $value over the margin's $limit at $pin"
  }
  puts "$label: [llength $misses] electrical misses on the final wires"
  if {[llength $misses] > 0} {
    error "$label: electrical misses remain: [join [lrange $misses 0 19] {; }]"
  }
}

proc stage_clean {} {
  return [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0
                && [sta::max_slew_violation_count] == 0
                && [sta::max_capacitance_violation_count] == 0
                && [llength [logic_fanout_misses]] == 0
                && [llength [macro_output_misses]] == 0}]
}

# Inputs whose net reaches a cell other than a buffer or a diode get a
# buffer beside the port, which takes every load but the diodes (with
# apply 0, they are only listed). Clock ports have their own buffer from
# the repair stage.
proc buffer_bare_inputs {buffer {apply 1}} {
  set buffered 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set loads [logic_loads $net NULL]
    set bare 0
    foreach load $loads {
      set master [[$load getInst] getMaster]
      if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    if {!$apply} {
      puts "eco: input [$bterm getName] has no buffer before [llength $loads] loads"
      incr buffered
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    insert_buffer -net [$net getName] -buffer_cell $buffer -location $location \
      -buffer_name port_buffer -net_name port_net \
      -load_pins [lmap load $loads {get_pins [sta_pin_name $load]}]
    puts "eco: input [$bterm getName] had no buffer before [llength $loads] loads: $buffer at the port"
    incr buffered
  }
  return $buffered
}

# Slew and capacitance misses net by net (electrical.tcl), and fanout
# misses of signal nets whose logic loads pass the limit
proc mend_misses {buffer} {
  set found [electrical_violators]
  set done [dict create]
  set mended 0
  foreach violator [logic_fanout_misses] {
    lassign $violator pin limit value
    set net [[db_iterm $pin] getNet]
    if {[$net isDoNotTouch]} {
      puts "eco: fanout $value over $limit at $pin, on a held net: left"
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco: clock net [$net getName] has [llength [logic_loads $net [db_iterm $pin]]] loads over $limit; left to sign-off"
      continue
    }
    dict set done [$net getName] 1
    puts "electrical: fanout $value over $limit at $pin: [split_signal_fanout $pin $buffer]"
    incr mended
  }
  foreach kind {capacitance slew} {
    foreach violator [dict get $found $kind] {
      lassign $violator pin limit value
      set net [[db_iterm $pin] getNet]
      if {$net eq "NULL" || [dict exists $done [$net getName]]} {
        continue
      }
      dict set done [$net getName] 1
      if {[$net isDoNotTouch] || [[[db_iterm $pin] getInst] isDoNotTouch]} {
        puts "eco: $kind $value over $limit at $pin, on a held net or cell: left"
        continue
      }
      puts "electrical: $kind $value over $limit at $pin: [mend_net $kind $pin $buffer]"
      incr mended
    }
  }
  foreach violator [macro_output_misses] {
    lassign $violator pin limit value
    set net [[db_iterm $pin] getNet]
    if {[dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    puts "electrical: capacitance $value over the margin's $limit at $pin: [mend_net capacitance $pin $buffer]"
    incr mended
  }
  return $mended
}

# Capacitance misses at the macros' outputs, counted against a limit
# margin percent under the tightest in the macros' Liberty views. OpenSTA
# counts no miss smaller than about 1 fF: on the timing stage's first
# database an SRAM data output at 64.8 fF against 64 fF stood as the worst
# pin of report_check_types, but not among its violators, and a pin limit
# set by set_max_capacitance did not change that; sign-off failed it at
# 64.76 fF. set_macro_output_margin reads the limit and lists the pins;
# macro_output_misses gives {pin limit value} for each one over, from each
# net's total capacitance at the slow corner.
proc set_macro_output_margin {libraries margin} {
  set limit ""
  foreach library $libraries {
    set stream [open $library]
    set text [read $stream]
    close $stream
    foreach {line value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit eq ""} {
    error "eco: no max_capacitance in $libraries"
  }
  set ::macro_output_limit [expr {$limit * (1.0 - $margin / 100.0)}]
  set ::macro_outputs {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend ::macro_outputs [sta_pin_name $iterm]
      }
    }
  }
  puts "eco: [llength $::macro_outputs] macro outputs checked against $::macro_output_limit pF ($margin% under $limit pF)"
}

proc macro_output_misses {} {
  set misses {}
  foreach pin $::macro_outputs {
    set net [[db_iterm $pin] getNet]
    sta::redirect_string_begin
    report_net -corner slow -digits 5 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      error "eco: no total capacitance in the report of [$net getName]: $text"
    }
    set value [expr {$high eq "" ? $low : max($low, $high)}]
    if {$value > $::macro_output_limit} {
      lappend misses [list $pin $::macro_output_limit $value]
    }
  }
  return $misses
}
