# One round of the timing ECO (clk_core at 7.52 ns), sourced by roundN.tcl
# with eco_round set to its name

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_route.tcl

# The common constraints fall back to the base period when CORE_PERIOD is
# missing, so a round started without it would quietly close 7.8125 ns.
if {![info exists ::env(CORE_PERIOD)]} {
  error "eco: CORE_PERIOD is not set"
}

load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set ::block [ord::get_db_block]
puts "eco: clk_core period [get_property [get_clocks clk_core] period] ns"

# Extracted wires at each corner's extreme, read back into the timer. The
# extraction runs in a session of its own on a copy of the database
# (extract_in_own_session): extract_parasitics drops the router's
# minimum-area patches from the database it works on. Placement estimates
# can't stand in for the nets that repair changes (EST-0104 once a SPEF is
# read), so those are timed without wires until the wires are extracted
# again.
proc read_extracted_wires {label} {
  set spef $::env(RESULTS_DIR)/eco_${::eco_round}_${label}
  extract_in_own_session ${spef}.odb ${spef}_slow.spef ${spef}_fast.spef
  read_spef -corner slow ${spef}_slow.spef
  read_spef -corner fast ${spef}_fast.spef
  file delete ${spef}_slow.spef ${spef}_fast.spef
}

proc report_state {label} {
  puts "eco: $::eco_round $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  puts "eco: setup violations [sta::endpoint_violation_count max]"
  report_worst_slack -min -digits 3
  puts "eco: hold violations [sta::endpoint_violation_count min]"
  puts "eco: slew violations [sta::max_slew_violation_count]"
  puts "eco: capacitance violations [sta::max_capacitance_violation_count]"
}

# Master, place and connections of every cell but the fillers
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# Cells added, removed, resized or moved since the base's routed database,
# over every round so far. A removed cell counts as a change too.
proc count_changes {label} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(RESULTS_DIR)/eco_base.odb
  set base [cell_states [[$base_db getChip] getBlock]]
  odb::dbDatabase_destroy $base_db
  set now [cell_states $::block]
  set added 0
  set resized 0
  set moved 0
  set removed 0
  dict for {name state} $now {
    if {![dict exists $base $name]} {
      incr added
      continue
    }
    lassign [dict get $base $name] master location orient
    if {[lindex $state 0] ne $master} {
      incr resized
    } elseif {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} {
      incr moved
    }
  }
  dict for {name state} $base {
    if {![dict exists $now $name]} {
      incr removed
    }
  }
  set changed [expr {$added + $resized + $moved + $removed}]
  set limit [expr {int(0.04 * [dict size $base])}]
  puts "eco: $::eco_round $label: $changed of [dict size $base] base cells changed since the base\
    ($added added, $resized resized, $moved moved, $removed removed), limit $limit"
  if {$changed > $limit} {
    error "eco: $changed changed cells exceed 4% of the base's [dict size $base]"
  }
}

read_extracted_wires before
report_state "before repair (extracted)"

# Clock nets and the tree's own cells (buffers, clock gates, dummy loads)
# are held. Registers keep their size through dont_use rather than
# dont_touch, which would also bar buffers on their data pins (RSZ-3009 in
# hold repair). A resized register would move its clock pin off the wire.
set clock_nets [sta::find_all_clk_nets]
set clock_cells [dict create]
set register_masters [dict create]
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[$master isSequential] && ![$iterm isOutputSignal]} {
      dict set register_masters [regsub {_[0-9]+$} [$master getName] {_*}] 1
    } else {
      dict set clock_cells [$inst getName] $inst
    }
  }
}
set held_objects {}
foreach object [concat $clock_nets [dict values $clock_cells]] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held_objects $object
  }
}
set_dont_use [dict keys $register_masters]
puts "eco: [llength $clock_nets] clock nets and [dict size $clock_cells] clock cells held,\
  fixed sizes for [dict keys $register_masters]"

# The incremental router starts before repair, with the flow's layers and
# capacity, so that it follows every change that repair makes. It must hold
# the base's route guides first (grt::have_routes reads them), or buffering
# in repair finds a route to only one pin of a net and stops (RSZ-0074).
remove_fillers
source $::env(FASTROUTE_TCL)
if {![grt::have_routes]} {
  error "eco: the base's database holds no route guides"
}
global_route -start_incremental -allow_congestion
set start [cell_states $::block]

# Setup: sizing and pin swaps first, then buffering and cloning for what is
# left. Base buffers stay, since a removal reroutes nets that nothing else
# touched.
set setup_margin 0.05
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
count_changes "after repair"

# Cells with a new master move in legalization. Every cell whose master or
# connections changed has the nets it had and has now routed again, which
# covers loads moved to a new buffer or clone and swapped pins.
set now [cell_states $::block]
set moving [dict create]
set names [dict create]
dict for {name state} $now {
  set master [lindex $state 0]
  if {[dict exists $start $name]} {
    set before [dict get $start $name]
    if {$master eq [lindex $before 0] && [lindex $state 3] eq [lindex $before 3]} {
      continue
    }
    foreach {pin net} [lindex $before 3] {
      dict set names $net 1
    }
  }
  if {![dict exists $start $name] || $master ne [lindex [dict get $start $name] 0]} {
    dict set moving $name 1
  }
  foreach {pin net} [lindex $state 3] {
    dict set names $net 1
  }
}
dict for {name state} $start {
  if {![dict exists $now $name]} {
    foreach {pin net} [lindex $state 3] {
      dict set names $net 1
    }
  }
}

# Legalize the moving cells only
set held {}
foreach inst [$::block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [dict size $moving] cells legalized"

# Drop the wires of the changed nets and route them again, globally in the
# incremental router and then in detail. Note that the first detailed route
# of a session routes every signal net again, clock nets too (DRT-1010 in
# eco_route.tcl), so the clock wires are held here but not there.
set rerouted 0
dict for {name _} $names {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -allow_congestion

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_${::eco_round}_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
eco_detailed_route $route_args

# Rerouted nets can break the antenna rule again
set passes 0
while {[check_antennas] && $passes < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  eco_detailed_route $route_args
  incr passes
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_${::eco_round}_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
count_changes "after routing"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_extracted_wires after
report_state "after routing (extracted)"
report_design_area

# The clock hold is for this session only
foreach object $held_objects {
  $object setDoNotTouch 0
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
