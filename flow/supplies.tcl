# Cells added since the power grid (buffers, tie cells, clock and repair
# cells) take their supplies by the grid's global connection rules.
global_connect
