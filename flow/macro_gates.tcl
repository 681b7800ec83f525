# Macro clock gates next to their banks' clock pins. The placer pulls each
# gate towards the arbitration logic that drives its enable, up to 390 um
# from the macro, and the tree builder leaves the gate's one-sink output
# unbuffered, so A_CLK got 1.9 ns of slew and the bank clocked early.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(11.0 * $dbu)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "*u_sram.u_clock_gate.u_gate" $name]} {
    continue
  }
  set macro [$block findInst "[string range $name 0 end-[string length .u_clock_gate.u_gate]].u_macro"]
  if {$macro eq "NULL"} {
    error "macro_gates: no macro beside $name"
  }
  set pin [[$macro findITerm A_CLK] getBBox]
  set box [$macro getBBox]
  set width [[$inst getMaster] getWidth]
  if {[$macro getOrient] eq "R90"} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - $width}]
  }
  $inst setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
