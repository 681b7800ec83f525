# Back-to-back column pairs with logic strips at the west and east edges
# and in the middle (flow/geometry.tcl)
FLOORPLAN_ARRANGEMENT = three_strips
