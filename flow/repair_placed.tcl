# Macro clock gates next to their banks, then setup repair on the legalized
# placement, with the margin (PLACE_SETUP_MARGIN) that aims the base
# revision at the ECO's period, then legalization again and the supplies of
# the cells it added
source [file join $::env(FLOW_DIR) macro_gates.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -match_cell_footprint
detailed_placement
optimize_mirroring
estimate_parasitics -placement
global_connect
