# After global placement: the bank read registers released for detailed
# placement, scan chains and tie cells by location, then the supplies of the
# cells that these add
foreach inst $::read_register_cells {
  $inst setPlacementStatus PLACED
}
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
source [file join $::env(FLOW_DIR) ties.tcl]
global_connect
