source [file join [file dirname [info script]] clock_root.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] trees.tcl]

# Buffers made in odb have their supply pins on no net until connected.
global_connect
