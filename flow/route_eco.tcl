# Repair on the routed database, as a stage of its own after detailed routing.
#
# Global routing repairs slew, capacitance and setup on its own estimates;
# the detailed routes come out longer where the router detours, so on the
# routed database a few drivers carry several times the load that repair
# saw (an inv_1 with 352 fF, a nand2_1 with 179 fF). This stage works on
# the extracted wires in passes, each legalized and routed before the next
# one times the design: the clock port's buffer, the long leaf nets and the
# tree's roots over the fanout limit, then the balance of the register
# groups' gates, then slew, capacitance, fanout, setup and hold, repeated
# until clean; then antennas, and once more the repair if the diodes broke
# a limit. Writes 5_4_eco.odb and .sdc.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/antenna_mend.tcl
source $::env(FLOW_DIR)/clock_detours.tcl
source $::env(FLOW_DIR)/electrical.tcl
# The routed database's wires are kept (eco_route.tcl). The stage's first
# route once routed every signal net again from its guides: in the release
# 1.4 base that gave the clock net of six u_control registers, which the
# clock step had judged at 0.148 ns of slew, a route with 0.366 ns.
load_reencoded_design 5_3_fillcell.odb 5_1_grt.sdc 5_4_eco
# The global router's layers and capacity, as in the global route stage
source $::env(FLOW_DIR)/global_route.tcl
set ::block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The routed wires come out longer than repair's estimates: in the ninth
# run the weakest buffer, whose limit is 0.30 pF, drove up to 0.44 pF with
# 2.86 ns of slew once its fanout buffers were routed
set_dont_use sg13g2_buf_1

# Extracted wires, scaled to each corner's extreme, and read back into the
# timer (the extraction runs in a session of its own, eco_route.tcl)
proc read_extracted_wires {label} {
  set slow $::env(RESULTS_DIR)/5_4_eco_${label}_slow.spef
  set fast $::env(RESULTS_DIR)/5_4_eco_${label}_fast.spef
  extract_in_own_session $::env(RESULTS_DIR)/5_4_eco_${label}.odb $slow $fast
  # Repair estimates the nets it changes from their placement. Without an
  # estimate to start from, the resizer gives them no wire at all
  # (EST-0027), and a second repair pass found 132 slew misses, called all
  # of them mended with 13 buffers, and left 86 after routing.
  if {[info exists ::wires_read]} {
    file delete {*}$::wires_read
  }
  set ::wires_read [list $slow $fast]
  reread_extracted_wires
}

# The last extraction read again. Edits made on the database itself (the
# balance step's reconnections and removals) leave the estimator's state
# for their nets stale, and the resizer's next edit then stops (EST-0104);
# reading the wires again clears it, and new nets keep their estimates.
proc reread_extracted_wires {} {
  lassign $::wires_read slow fast
  estimate_parasitics -placement
  read_spef -corner slow $slow
  read_spef -corner fast $fast
}

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# One pass: the edits, then only the cells they added or resized are
# legalized (the others LOCKED), only their nets lose their wires and are
# routed again, and the wires are extracted.
set ::route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var ::route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var ::route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set ::changed_total 0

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

proc eco_pass {label edits} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }
  set places [cell_places]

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
  incr ::changed_total [llength $changed]
  puts "eco: $label: [llength $changed] cells added, resized or reconnected, $removed removed"

  # The incremental router starts after the edits: inside it, repair on
  # placement estimates stopped with GRT-0703 on a net whose pin had moved.
  # A changed cell is nudged by one unit, which marks its nets for the
  # router, and legalization puts it back on a site. Macros stay.
  global_route -start_incremental -allow_congestion
  foreach inst $changed {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 1}] $y
    }
  }

  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Only placed cells' nets lose their wires. The router keeps its own copy
  # of the design in the session and learns of a net only through its
  # guides, so a macro's nets dropped without a moved cell stayed unrouted.
  # Of a cell that kept its master and place, only the nets on pins whose
  # net changed (eco_route.tcl).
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
  # A clock net that the pass routed round a detour is routed again before
  # the next pass times the tree (clock_detours.tcl)
  reroute_clock_detours $label $::route_args

  read_extracted_wires $label
  report_state "after $label (extracted)"
}

read_extracted_wires start
report_state "routed database (extracted)"
remove_fillers

# The global router takes the database's guides only in a plain global
# route, which routes the nets that have none and no others; before one, an
# incremental route in a new session changed nothing (trial on the seventh
# run's database).
global_route -allow_congestion

# Clock nets that the route stage sent round a detour, routed again before
# the clock step judges the tree's slews (clock_detours.tcl)
if {[reroute_clock_detours route $::route_args] > 0} {
  read_extracted_wires detours
  report_state "after the clock detours (extracted)"
}

eco_pass clock {
  buffer_clock_port clk_core
  split_long_clock_nets clk_core $::env(ECO_CLOCK_SLEW) sg13g2_buf_8
  split_clock_fanout
}

# Balance (clock_balance.tcl): late gates one level up, then buffers
# ahead of the early groups of both clocks, each pass routed and extracted
# before the next one times the tree. A buffer of the chains adds about
# 0.13 ns at the slow corner on the short wire beside its group.
eco_pass advance {
  balance_clock_tree clk_core $::env(ECO_CLOCK_LATEST) $::env(ECO_CLOCK_SPREAD) sg13g2_buf_4 0.13 1
}
for {set pass 1} {$pass <= 4} {incr pass} {
  eco_pass balance$pass {
    set added [expr {[balance_clock_tree clk_core $::env(ECO_CLOCK_LATEST) $::env(ECO_CLOCK_SPREAD) sg13g2_buf_4 0.13 0]
                     + [balance_clock_tree clk_ring $::env(ECO_CLOCK_LATEST) $::env(ECO_CLOCK_SPREAD) sg13g2_buf_4 0.13 0]}]
  }
  if {$added == 0} {
    break
  }
}

# Slew and capacitance first, with a margin for the nets routed again,
# then setup to the flow's margin, then hold. Repair times the nets it
# changes on estimates, and the routes of the buffers it adds come out
# longer (a first pass left 2.0 ns of setup and 3.15 ns of slew at an SRAM
# pin), so the pass repeats on the new extraction until nothing fails.
# What repair_design leaves is mended net by net (electrical.tcl).
proc timing_clean {} {
  return [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0
                && [sta::max_slew_violation_count] == 0
                && [sta::max_capacitance_violation_count] == 0
                && [sta::max_fanout_violation_count] == 0}]
}
# Setup repair removes no buffer: the eleventh run stopped with a segmentation
# fault in the detailed router's pin access (FlexPA::genInstRowPattern) in
# the first pass that had removed a cell, and the router keeps its own copy
# of the design within the session.
proc repair_pass {label} {
  eco_pass $label {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    mend_electrical sg13g2_buf_4
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
}
for {set pass 1} {$pass <= $::env(ECO_REPAIR_PASSES) && ![timing_clean]} {incr pass} {
  repair_pass repair$pass
}

# Antennas: nets routed again can break the rule again
proc antenna_rounds {} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    eco_detailed_route $::route_args
    incr rounds
  }
}
antenna_rounds

# The diodes count as loads: on the seventh run seven nets reached a fanout
# of 9 or 10 against the limit of 8. Repair and antennas again, twice at
# most: in the ninth run one such pass left 9 slew and 7 capacitance misses
# on the buffers it had added.
for {set round 1} {$round <= 2} {incr round} {
  read_extracted_wires antennas$round
  report_state "after antennas, round $round (extracted)"
  if {[timing_clean]} {
    break
  }
  repair_pass after_antennas$round
  antenna_rounds
}
puts "eco: $::changed_total cells added, resized or reconnected in all passes"
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unfilled.odb
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_extracted_wires final
report_state "final (extracted)"
report_design_area

file delete {*}$::wires_read
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
