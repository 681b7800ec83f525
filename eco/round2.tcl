# Timing ECO, round 2: the same passes on the routed result of round 1, in
# a session of its own with a fresh extraction. A round whose input is
# already clean, with no antenna violation, changes and routes nothing.
set ::eco_round round2
source [file join [file dirname [file normalize [info script]]] round.tcl]
