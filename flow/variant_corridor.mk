# Spine with a cell-free routing corridor: the cells that stood in the
# middle of the spine move to its sides, the channels and the bands, so
# the placement density rises to hold the same cells.
SPINE_CORRIDOR = 240
PLACE_DENSITY = 0.55
GRT_ADJUSTMENTS = 0.3 0.3 0.05 0.05
