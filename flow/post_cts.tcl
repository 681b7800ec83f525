# After the tree: read the constraints again so that the port budgets count
# from the tree's mean arrival, then repair setup and hold.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect
