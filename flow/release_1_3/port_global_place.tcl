# after global placement: release 1.0's release of the scan_en tree, then
# the spare modules
source [file join [file dirname [info script]] .. scan_enable_release.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
