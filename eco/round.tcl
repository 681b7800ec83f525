# One round of the timing ECO (clk_core at 7.52 ns), sourced by roundN.tcl
# with eco_round set to its name. A round works on the routed database in
# passes (flow/eco_pass.tcl): repair on the extracted wires, legalization
# of the changed cells only, routing of their nets, extraction, and again
# until clean or ECO_ROUND_PASSES; then antennas.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(FLOW_DIR)/electrical.tcl
source $::env(FLOW_DIR)/eco_pass.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
source $::env(FLOW_DIR)/antenna_mend.tcl
source $::env(FLOW_DIR)/antenna_margin.tcl

# The common constraints fall back to the base period when CORE_PERIOD is
# missing, so a round started without it would quietly close 7.8125 ns.
if {![info exists ::env(CORE_PERIOD)]} {
  error "eco: CORE_PERIOD is not set"
}

# The functional constraints are read again once the extracted wires are in
# (below), not here: their port budgets take as reference the register
# whose clock arrival is nearest the mean (at_mean_arrival), and that choice
# is made when the file is read. Read here, on the database's clock tree
# without wires, it named a register whose clock came 65 ps before that of
# the register sign-off names on the extracted tree, so every input path
# read 65 ps better than at sign-off. A hold buffer pair that the round put
# on slot_addr[43]'s path to slot 3's held_wdata[3] then missed setup by
# 0.051 ns at sign-off where the round read +0.014 ns.
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
# The global router's layers and capacity, as in the global route stage
source $::env(FLOW_DIR)/global_route.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use sg13g2_buf_1
set ::block [ord::get_db_block]
set_macro_output_margin [concat $::env(ADDITIONAL_SLOW_LIBS) $::env(ADDITIONAL_FAST_LIBS)] $::env(ECO_MACRO_CAP_MARGIN)
set ::eco_stem eco_${::eco_round}
set ::changed_total 0

set ::route_args [list -output_drc $::env(REPORTS_DIR)/eco_${::eco_round}_drc.rpt -verbose 1]
append_env_var ::route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var ::route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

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

# The guides of the base's database, taken by a plain global route
# (route_eco.tcl) ahead of the extraction (route_timing.tcl); each pass then
# routes incrementally
#
# The start database's wires were re-encoded so that the router reads them
# (wire_paths.py), so its first route in this session keeps them: it routes
# only the nets that a pass left without wires, and its repair iterations
# rip up only where new wires meet old ones. No wire is held FIXED: with
# every routed net held the router's repair stalled at 155 violations on a
# trial database, and with the clock nets held it left two resized cells'
# outputs shorted to clock wires, which sign-off's LVS found. The repair
# and timing stages of the base read their start databases the same way.
set ::eco_design_read 1
remove_fillers
global_route -allow_congestion
read_extracted_wires before
array unset ::clock_arrival::chosen
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco: port budgets against [join [lmap {key pin} [array get ::clock_arrival::chosen] {set key}] {, }]"
puts "eco: clk_core period [get_property [get_clocks clk_core] period] ns"
report_state "$::eco_round before repair (extracted)"

# The electrical misses net by net (eco_pass.tcl; those on the held clock
# tree are left and named); then setup, sizing within the footprint first;
# base buffers stay, since a removal reroutes nets that nothing else
# touched; then hold.
#
# A round goes on until its own extraction shows the setup slack that the
# specification asks of the ECO (ECO_ROUND_TARGET), not only a clean
# design. Buffering and cloning run only where sizing leaves the worst
# setup slack under that target, as load splitting. Gate cloning cloned a
# register onto a held clock net in a first run, and is left out. The
# rebuffering move builds its trees from the global routes, and on the
# timing stage's fifth database it stopped the round with RSZ-0074 (a net
# whose global route reached one of its two pins), as it did again on
# this base.
proc round_pass {label} {
  return [eco_pass $label {
    mend_misses sg13g2_buf_4
    repair_timing -setup -setup_margin $::env(ECO_ROUND_MARGIN) -repair_tns 100 -match_cell_footprint \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    set sized_slack [worst_slack -max]
    if {$sized_slack < $::env(ECO_ROUND_TARGET)} {
      puts "eco: worst setup slack $sized_slack ns after sizing, under $::env(ECO_ROUND_TARGET) ns: buffering"
      repair_timing -setup -setup_margin $::env(ECO_ROUND_MARGIN) -repair_tns 100 -match_cell_footprint \
        -sequence sizeup,swap,split -verbose
    } else {
      puts "eco: worst setup slack $sized_slack ns after sizing, at least $::env(ECO_ROUND_TARGET) ns: no buffering"
    }
    # Hold repair keeps the round's setup target on the paths it delays
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ECO_ROUND_TARGET) \
      -match_cell_footprint -verbose
  }]
}

proc round_clean {} {
  return [expr {[stage_clean] && [worst_slack -max] >= $::env(ECO_ROUND_TARGET)}]
}

# Antenna diodes only: a jumper rewrites a routed wire, and on the timing
# stage's fifth database one diode with its jumper on a critical net cost
# 0.25 ns at its endpoint. The diodes go beside the pins that
# check_antennas names (antenna_mend.tcl), legalized with every other cell
# held, and their nets are routed as a pass (eco_pass.tcl). On release
# 1.5's base, repair_antennas -diode_only put 21 diodes on 14 nets after
# the first pass and the detailed route then stopped with DRT-0352
# (congested route guides).
proc antenna_rounds {} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    incr rounds
    set pins [antenna_margin_pins 0 $::env(REPORTS_DIR)/eco_${::eco_round}_antennas$rounds.log]
    if {[llength $pins] == 0} {
      puts "eco: check_antennas fails, but no pin is over a ratio in its report"
      break
    }
    eco_pass ${::eco_round}_antennas$rounds {
      puts "eco: [llength [margin_diodes_add $pins]] antenna diodes added"
      global_connect
    }
  }
  return $rounds
}

# Repeater chains on SRAM outputs
# The base's repair can leave an SRAM output on a chain of wire repeaters
# laid along a detour: in the run of the mended ring crossings, bank 10's
# A_DOUT[3] reached its read register, in the other strip, through seven
# repeaters by way of both strips (1.05 ns, the round's worst setup miss at
# -0.213 ns), and sizing and load splitting gained nothing on it. Where a
# chain of three repeaters or more ends under the round's target, the chain
# is removed and the net routed directly. With only the misses removed, the
# round ended at -0.021 ns on bank 10's A_DOUT[8], whose five repeaters had
# +0.066 ns. The removal runs outside the incremental global router, which
# stopped on the merged nets' old routes (GRT-0703).
proc repeater_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match wire* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net NULL
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
  }
  return $chain
}

set repeaters {}
set chain_outputs {}
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set chain [repeater_chain $iterm]
    if {[llength $chain] == 0} {
      continue
    }
    set slack [get_property [get_pins [[lindex $chain end] getName]/X] slack_max]
    if {[llength $chain] >= 3 && $slack < $::env(ECO_ROUND_TARGET)} {
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName]: [llength $chain] repeaters, slack $slack ns at the last"
      lappend repeaters {*}[lmap buffer $chain {$buffer getName}]
      lappend chain_outputs $iterm
    }
  }
}
if {[llength $repeaters] > 0} {
  remove_buffers {*}$repeaters
  foreach iterm $chain_outputs {
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
  }
  incr ::changed_total [llength $repeaters]
  puts "eco: ${::eco_round}_repeaters: [llength $repeaters] repeaters removed from [llength $chain_outputs] SRAM outputs"
  global_route -allow_congestion
  eco_detailed_route $::route_args
  read_extracted_wires repeaters
  report_state "$::eco_round after the repeater chains (extracted)"
  count_changes "after the repeater chains"
}

for {set pass 1} {$pass <= $::env(ECO_ROUND_PASSES)} {incr pass} {
  if {[round_clean] && ![check_antennas]} {
    break
  }
  if {![round_clean]} {
    round_pass ${::eco_round}_pass$pass
    count_changes "after pass $pass"
  }
  if {[antenna_rounds] > 0} {
    read_extracted_wires antennas$pass
    report_state "$::eco_round after antennas, pass $pass (extracted)"
  }
}
# Detours (flow/detours.py): nets on the paths under the round's target
# whose wire runs more than twice their pins' half-perimeter, and 300 um
# beyond it, are routed again with every other wire kept. On release
# 1.5's base the first pass left bank 10's A_DOUT[6] read path at -0.57 ns
# at sign-off's corner: its repeater's output net ran 2,685 um for a
# half-perimeter of 418 um (1,021 um on the base).
proc detour_nets {} {
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_ROUND_TARGET)] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # A port has no instance pin in the database
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
          dict set names [$net getName] 1
        }
      }
    }
  }
  set list $::env(REPORTS_DIR)/eco_${::eco_round}_path_nets.txt
  set file [open $list w]
  puts $file [join [dict keys $names] "\n"]
  close $file
  set copy $::env(RESULTS_DIR)/eco_${::eco_round}_detours.odb
  set detoured $::env(REPORTS_DIR)/eco_${::eco_round}_detours.txt
  write_db $copy
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -python $::env(FLOW_DIR)/detours.py $copy $list $detoured \
    >@ stdout 2>@ stderr
  file delete $copy
  set file [open $detoured]
  set nets {}
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne ""} {
      lappend nets [$::block findNet $name]
    }
  }
  close $file
  return $nets
}

# Up to three times, while the list changes: a net routed again in the
# same surroundings comes out the same.
set previous {}
for {set round 1} {$round <= 3} {incr round} {
  set detours [detour_nets]
  set names [lsort [lmap net $detours {$net getName}]]
  if {[llength $detours] == 0 || $names eq $previous} {
    break
  }
  set previous $names
  puts "eco: round $round, [llength $detours] detoured nets on paths under the target routed again:\
    [net_names $detours 20]"
  route_nets_again $detours $::route_args
  read_extracted_wires detours$round
  report_state "$::eco_round after the detours, round $round (extracted)"
}

# Slew, capacitance and fanout misses that the new routes leave, mended
# net by net (electrical.tcl), as the clean stage does after its reroutes
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0
    || [llength [macro_output_misses]] > 0} {
  eco_pass ${::eco_round}_electrical {
    mend_misses sg13g2_buf_4
  }
  count_changes "after the electrical mends"
}

# The SRAMs' antenna diodes (flow/macro_diodes.tcl): removed repeater
# chains and new buffers can leave a pin that a macro output drives, or a
# macro input, without a diode beside it
set missing [macro_diode_missing]
puts "eco: [llength $missing] pins without a diode beside them:\
  [lrange [lmap pin $missing {macro_diode_pin_name $pin}] 0 19]"
if {[llength $missing] > 0} {
  eco_pass ${::eco_round}_diodes {
    puts "eco: [llength [macro_diodes_complete]] diodes added"
  }
  count_changes "after the diodes"
}
# Nets whose diodes join their macro pins' wires too high are routed again
# (flow/diode_joins.py)
set joins [macro_diode_mend_joins $::route_args]
if {[llength $joins] > 0} {
  puts "eco: diodes still join too high by the estimate on [net_names $joins 20]"
}
# A diode beside each pin within a margin of its antenna limit, as in the
# clean stage, round after round (antenna_margin_rounds)
set marginal [antenna_margin_rounds eco eco_${::eco_round}_margin $::env(ECO_ANTENNA_MARGIN) 3]
count_changes "after the margin diodes"
if {[llength $marginal] > 0} {
  error "eco: [llength $marginal] pins stay within $::env(ECO_ANTENNA_MARGIN)% of an antenna limit"
}
if {[electrical_margin_looks eco eco_${::eco_round} $::env(ECO_ANTENNA_MARGIN)] > 0} {
  count_changes "after the electrical mends that followed the margin diodes"
}
if {[macro_diode_report $::eco_round] > 0} {
  error "eco: pins without a diode beside them remain"
}
puts "eco: $::eco_round: clean by its own extraction: [expr {[stage_clean] ? "yes" : "no"}],\
  worst setup slack [worst_slack -max] ns against the target $::env(ECO_ROUND_TARGET) ns"
check_antennas -report_file $::env(REPORTS_DIR)/eco_${::eco_round}_antennas.log
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}
count_changes "after routing"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

antenna_margin_guard "eco: $::eco_round" $::env(ECO_ANTENNA_MARGIN)
read_extracted_wires after
report_state "$::eco_round after routing (extracted)"
electrical_guard "eco: $::eco_round"
report_design_area

# The clock hold is for this session only
foreach object $held_objects {
  $object setDoNotTouch 0
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
