source $::env(CHECKS_DIR)/load.tcl

read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
report_activity_annotation
report_power -digits 6
