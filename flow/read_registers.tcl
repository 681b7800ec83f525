# Bank read registers at their SRAM outputs
# The macros' read takes 5.5 ns at the slow corner, so the wire from A_DOUT
# to the read register is the block's tightest path. Left to itself, global
# placement pulls each register toward the slots that read it, 180 to 640 um
# from its pin, while the register's output has the cycle to spare. Each
# register and the gates between it and its pin are fixed just outside the
# macro's keep-out beside the pin before global placement, which places the
# rest around them, and are released after it for detailed placement to
# legalize.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr {10 * $dbu}]
set gap [expr {2 * $dbu}]
set ::read_register_cells {}

# Cells that drive only the next cell toward the register
proc read_path_cells {register} {
  set cells [list $register]
  set inst $register
  for {set depth 0} {$depth < 3} {incr depth} {
    set next ""
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[[$source getMaster] isBlock]} {
          return $cells
        }
        if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
          set next $source
        }
      }
    }
    if {$next eq ""} {
      break
    }
    lappend cells $next
    set inst $next
  }
  return $cells
}

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set bank_path [string map {.u_sram.u_macro ""} [$sram getName]]
  set box [$sram getBBox]
  for {set bit 0} {$bit < 32} {incr bit} {
    set register [$block findInst "$bank_path.read_data\\\[$bit\\\]\$_DFF_P_"]
    if {$register eq "NULL"} {
      error "read_registers.tcl: no read register $bank_path.read_data\[$bit\]"
    }
    lassign [[$sram findITerm "A_DOUT\[$bit\]"] getAvgXY] found pin_x pin_y
    if {!$found} {
      error "read_registers.tcl: [$sram getName] A_DOUT\[$bit\] has no shape"
    }

    # Pins on the east edge face east, on the west edge west
    set east [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])}]
    set x [expr {$east ? [$box xMax] + $keep_out + $gap : [$box xMin] - $keep_out - $gap}]
    foreach inst [lreverse [read_path_cells $register]] {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set cell_x [expr {$east ? $x : $x - $width}]
      $inst setLocation $cell_x [expr {int($pin_y - $height / 2)}]
      $inst setPlacementStatus FIRM
      set x [expr {$east ? $x + $width : $x - $width}]
      lappend ::read_register_cells $inst
    }
  }
}
puts "read_registers.tcl: [llength $::read_register_cells] cells fixed at their SRAM outputs"
