# Self-test of antenna_margin_guard (antenna_margin.tcl), the last antenna
# look of the clean stage, the ECO round and dma4, on a routed database
# (MARGIN_ODB and MARGIN_SDC, under the variant's results).
#
# The guard must pass on the database as it is. Then every diode that the
# margin rounds put beside a pin (margin_diode_N) is taken out, which
# leaves those pins as the margin check first found them, the kind of
# fault that a route after the last margin round left at the hold buffer
# hold18585's input on release 1.7's first base. The guard must then stop
# with the pins. The test fails when the guard passes the copy without
# the diodes, when there is no such diode to take out, or when the guard
# fails the database as it is.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_pass.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl
source $::env(FLOW_DIR)/antenna_mend.tcl
source $::env(FLOW_DIR)/antenna_margin.tcl

load_design $::env(MARGIN_ODB) $::env(MARGIN_SDC)
set ::block [ord::get_db_block]
set ::eco_stem margin_selftest

antenna_margin_guard "margin self-test, database as it is" $::env(ECO_ANTENNA_MARGIN)

set removed 0
foreach inst [$::block getInsts] {
  if {[regexp {^margin_diode_\d+$} [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "margin self-test: $removed margin diodes taken out"
if {$removed == 0} {
  error "margin self-test: the database has no margin diode to take out"
}

if {![catch {antenna_margin_guard "margin self-test, copy without the margin diodes" $::env(ECO_ANTENNA_MARGIN)} message]} {
  error "margin self-test: the guard passed the copy without the margin diodes"
}
puts "margin self-test: the guard stops the copy without the margin diodes as it must: [string range $message 0 600]"
puts "margin self-test: PASS"
