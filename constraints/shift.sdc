# Creede-TCM scan shift mode, both clocks at 25 MHz
set mode shift
source [file join [file dirname [file normalize [info script]]] creede_tcm.sdc]
