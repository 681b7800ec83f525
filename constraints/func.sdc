# Creede-TCM functional mode
set mode func
source [file join [file dirname [file normalize [info script]]] creede_tcm.sdc]
