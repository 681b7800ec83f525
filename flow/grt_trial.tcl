# Global route of the placed database, before the tree, to compare
# floorplans: overflow by layer, the guides for flow/cross_sections.py, and
# the congestion report. Writes nothing that a flow stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join $::env(FLOW_DIR) global_route.tcl]

pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt
write_guides $::env(RESULTS_DIR)/trial_route.guide

# Placed timing at the ECO's period on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
