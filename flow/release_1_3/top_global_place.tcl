# after global placement: release 1.0's top steps, then the spare modules
source [file join [file dirname [info script]] .. klaipeda_gbx global_place_after.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
