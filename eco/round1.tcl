# Timing ECO, round 1: setup and hold repair at 7.52 ns on the base's
# routed database
set ::eco_round round1
source [file join [file dirname [file normalize [info script]]] round.tcl]
