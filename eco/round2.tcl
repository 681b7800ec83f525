# Timing ECO, round 2: the same repair on the routed result of round 1.
# Round 1 times the nets that it changes without wires until they are
# routed, so some of its fixes fall short once extracted.
set ::eco_round round2
source [file join [file dirname [file normalize [info script]]] round.tcl]
