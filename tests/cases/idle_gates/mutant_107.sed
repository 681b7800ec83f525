# Deliberate fault: the sign-off tool's default mutant |load_c2 stuck at 1 in the C2 busy flag, which holds the C2 and C3 gates open.
# expect: C2 control stage pulsed in an idle window
s/^\( *\)assign busy_c2 = (|lane_read_c2) | (|load_c2) | dma_last_c2;$/\1assign busy_c2 = (|lane_read_c2) | 1'b1 | dma_last_c2;/
