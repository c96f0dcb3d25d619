source [file join [file dirname [info script]] .. .. .. constraints gbx_port flow.sdc]

# a top port that the partition lacks
set_load 10 [get_ports cfg_in_valid]
