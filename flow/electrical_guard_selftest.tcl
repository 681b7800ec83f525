# Self-test of electrical_guard (eco_pass.tcl), the last look of the clean
# stage, the ECO round and dma4 at the electrical limits, on a routed
# database (GUARD_ODB and GUARD_SDC, under the variant's results).
#
# The guard must pass on the database as it is. Then every buffer that
# drives an SRAM signal input is made an sg13g2_buf_1 on the same wires,
# which leaves such pins under a driver too weak for its route, the kind
# of fault that a route after the last mend left at bank 5's A_DIN[30] on
# release 1.5's base. The guard must then stop with the misses. The test
# fails when the guard passes the weakened copy, when nothing could be
# weakened, or when the guard fails the database as it is.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/electrical.tcl
source $::env(FLOW_DIR)/eco_pass.tcl

load_design $::env(GUARD_ODB) $::env(GUARD_SDC)
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]
set ::eco_stem guard_selftest
set_macro_output_margin [concat $::env(ADDITIONAL_SLOW_LIBS) $::env(ADDITIONAL_FAST_LIBS)] $::env(ECO_MACRO_CAP_MARGIN)

read_extracted_wires as_is
electrical_guard "guard self-test, database as it is"

set weakened {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive] && $drive > 1
        && [lsearch -exact $weakened [$driver_inst getName]] < 0} {
      replace_cell [$driver_inst getName] sg13g2_buf_1
      lappend weakened [$driver_inst getName]
    }
  }
}
puts "guard self-test: [llength $weakened] drivers of SRAM inputs made sg13g2_buf_1"
if {[llength $weakened] == 0} {
  error "guard self-test: no buffer drives an SRAM input, so nothing was weakened"
}

if {![catch {electrical_guard "guard self-test, weakened copy"} message]} {
  error "guard self-test: the guard passed the copy with weakened SRAM input drivers"
}
puts "guard self-test: the guard stops the weakened copy as it must: [string range $message 0 600]"
puts "guard self-test: PASS"
