# After global placement: scan chains and tie cells by location, then the
# supplies of the cells that these add
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
source [file join $::env(FLOW_DIR) ties.tcl]
global_connect
