# Timing repair on the repaired, routed database, as a stage of its own
# after the repair stage (route_eco.tcl). Writes 5_5_timing.odb and .sdc.
#
# The repair stage ends with antenna rounds and one more repair, whose
# changes nothing after it checks again: in its twelfth run that last pass
# lost 0.19 ns, and sign-off found one endpoint 0.095 ns short at the slow
# corner (an and2_1 driving 310 fF over 1 mm to the return data of lane 9),
# one capacitance miss on the same net, and a scan input that meets its
# flop with no buffer between. This stage repairs only what the extracted
# wires show: ports without a buffer, the slew, capacitance (with a margin
# at the macros' outputs) and fanout
# misses net by net (no repair_design, whose margins in that pass buffered
# 73 nets that broke no limit), setup to a small margin by sizing first,
# and hold; then antennas; and again, a few passes at most, until clean.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(FLOW_DIR)/electrical.tcl
source $::env(FLOW_DIR)/eco_pass.tcl
# The repaired database's wires are kept (eco_route.tcl)
load_reencoded_design 5_4_eco.odb 5_4_eco.sdc 5_5_timing
# The global router's layers and capacity, as in the global route stage
source $::env(FLOW_DIR)/global_route.tcl
set ::block [ord::get_db_block]
set ::eco_stem 5_5_timing
set ::changed_total 0
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use sg13g2_buf_1
set_macro_output_margin [concat $::env(ADDITIONAL_SLOW_LIBS) $::env(ADDITIONAL_FAST_LIBS)] $::env(ECO_MACRO_CAP_MARGIN)

set ::route_args [list -output_drc $::env(REPORTS_DIR)/5_5_timing_drc.rpt -verbose 1]
append_env_var ::route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var ::route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# Weak gates on long wires in failing paths
# In the mended-crossing layout, bank 4's A_DOUT[0] reached its read
# register through a nand2_2 that drove 410 fF over the strip with a 2.0 ns
# slew, inside the cells' 2.51 ns limit, and repair_timing changed nothing
# on that endpoint in either form (-0.438 ns at 7.8125 ns). A gate on a
# failing path whose output slew is over 0.5 ns gets a buffer beside it that
# takes all its loads. At 1 ns the stage ended 13 ps short on bank 8's
# A_DOUT[26], whose gate's slew was under it.
proc buffer_slow_drivers {buffer} {
  sta::redirect_string_begin
  report_checks -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 4
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*[0-9]+\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} \
          $line -> cap slew pin cell]} {
      continue
    }
    if {$slew > 0.5 && [string match sg13g2_* $cell] && ![string match sg13g2_buf_* $cell]} {
      dict set drivers $pin $slew
    }
  }
  dict for {pin slew} $drivers {
    set iterm [db_iterm $pin]
    set net [$iterm getNet]
    puts "eco: $pin drives [$net getName] with a slew of $slew ns on a failing path: $buffer beside it"
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        lappend loads [get_pins [sta_pin_name $load]]
      }
    }
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $buffer \
      -location [iterm_location $iterm] -buffer_name slow_driver_buffer -net_name slow_driver_net
  }
}

# Setup to a small margin, sizing and pin swaps before buffering, with no
# buffer removed (a pass that removed a cell once ended in a segmentation
# fault in the router's pin access, route_eco.tcl); then hold
proc timing_pass {label} {
  return [eco_pass $label {
    buffer_bare_inputs sg13g2_buf_4
    mend_misses sg13g2_buf_4
    buffer_slow_drivers sg13g2_buf_8
    repair_timing -setup -setup_margin $::env(ECO_TIMING_MARGIN) -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    repair_timing -setup -setup_margin $::env(ECO_TIMING_MARGIN) -repair_tns 100 \
      -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }]
}

# The guides of the database, taken by a plain global route (route_eco.tcl),
# ahead of the extraction: a port buffer inserted after the global route,
# on wires read before it, stopped with EST-0104 (inconsistent parasitics
# state) in this stage's first run
remove_fillers
global_route -allow_congestion
read_extracted_wires start
report_state "repaired database (extracted)"

for {set pass 1} {$pass <= $::env(ECO_TIMING_PASSES)} {incr pass} {
  if {[stage_clean] && ![check_antennas]} {
    break
  }
  if {![stage_clean]} {
    timing_pass timing$pass
  }
  if {[antenna_rounds] > 0} {
    read_extracted_wires antennas$pass
    report_state "after antennas, pass $pass (extracted)"
  }
}
puts "eco: $::changed_total cells added, resized, reconnected or removed in this stage"
puts "eco: clean by the stage's own extraction: [expr {[stage_clean] ? "yes" : "no"}]"
check_antennas -report_file $::env(REPORTS_DIR)/5_5_timing_antennas.log
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_extracted_wires final
report_state "final (extracted)"
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_5_timing.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_timing.sdc
