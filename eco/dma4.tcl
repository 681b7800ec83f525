# Revision dma4 on the 133 MHz revision's final database, in metal only
#
# The counter's bit 3 stays dma_first, on its own register and wires. The
# counter's carry gate, which reads bits 0, 1 and 2 and steps bit 3 on a
# refused cycle at 7, takes bit 0 in place of bit 2, so it steps bit 3 at 3:
# bits 0 and 1 roll over to 0 in the same cycle, and bit 2, whose own
# logic then only ever clears it, holds 0 after reset. The counter runs 0,
# 1, 2, 3, 8, and a beat refused in four cycles is forced in the fifth.
# Bit 2's register stays where it is, on its clock and its chain.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(FLOW_DIR)/electrical.tcl
source $::env(FLOW_DIR)/eco_pass.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
source $::env(FLOW_DIR)/antenna_mend.tcl
source $::env(FLOW_DIR)/antenna_margin.tcl
set ::eco_round dma4
source [file join [file dirname [file normalize [info script]]] held.tcl]

if {![info exists ::env(CORE_PERIOD)]} {
  error "dma4: CORE_PERIOD is not set"
}

load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(FLOW_DIR)/global_route.tcl
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]
set ::eco_stem eco_dma4
set_macro_output_margin [concat $::env(ADDITIONAL_SLOW_LIBS) $::env(ADDITIONAL_FAST_LIBS)] $::env(ECO_MACRO_CAP_MARGIN)

set ::route_args [list -output_drc $::env(REPORTS_DIR)/eco_dma4_drc.rpt -verbose 1]
append_env_var ::route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var ::route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# The functional constraints once the wires are in, so that the port
# budgets' reference register is chosen on the extracted clock tree, as
# sign-off chooses it (eco/round.tcl)
read_extracted_wires before
array unset ::clock_arrival::chosen
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "dma4: port budgets against [join [lmap {key pin} [array get ::clock_arrival::chosen] {set key}] {, }]"
puts "dma4: clk_core period [get_property [get_clocks clk_core] period] ns"
report_state "dma4 before the change (extracted)"

# The counter's bits and its carry gate
set bits {}
foreach bit {0 1 2 3} {
  set net [$::block findNet "u_arbiter.dma_wait\\\[$bit\\\]"]
  if {$net eq "NULL"} {
    error "dma4: the wait counter's bit $bit is not in the design"
  }
  lappend bits $net
}
lassign $bits bit0 bit1 bit2 bit3
set carry {}
foreach iterm [$bit2 getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [[$inst getMaster] isSequential]} {
    continue
  }
  set reads {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend reads [[$input getNet] getName]
    }
  }
  if {[lsearch -exact $reads [$bit0 getName]] >= 0 && [lsearch -exact $reads [$bit1 getName]] >= 0} {
    lappend carry $iterm
  }
}
if {[llength $carry] != 1} {
  error "dma4: [llength $carry] gates read bits 0, 1 and 2 of the counter, one expected"
}
set moved [lindex $carry 0]
puts "dma4: the carry gate [[$moved getInst] getName] ([[[$moved getInst] getMaster] getName])\
  takes bit 0 on its pin [[$moved getMTerm] getName] in place of bit 2"
puts "dma4: bit 3 keeps its [llength [$bit3 getITerms]] pins, bit 2 keeps [expr {[llength [$bit2 getITerms]] - 1}]"

global_route -start_incremental -allow_congestion
$moved disconnect
$moved connect $bit0
global_route -end_incremental -allow_congestion
eco_detailed_route $::route_args

# No cell may be added, so an antenna on a rerouted net stops the change
if {[check_antennas]} {
  error "dma4: the rerouted nets break the antenna rule"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_dma4_antennas.log
# and no diode may be added, so neither may a pin within the margin that
# the clean stage and the ECO round keep clear (antenna_margin.tcl)
antenna_margin_guard dma4 $::env(ECO_ANTENNA_MARGIN)
if {![design_is_routed -verbose]} {
  error "dma4: the design has unrouted nets"
}
check_placement -verbose

read_extracted_wires after
report_state "dma4 after the change (extracted)"
electrical_guard dma4
report_design_area

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
