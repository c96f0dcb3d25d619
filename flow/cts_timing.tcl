# port budgets follow the tree
#
# The constraints are read again once the tree stands, so that the core
# ports count from the mean arrival at the registers. The flow has dropped
# SDC_FILE by this stage, so the path comes as LAYOUT_SDC.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# setup and hold repair at both corners
estimate_parasitics -placement
repair_timing_helper {*}$::env(REPAIR_TIMING_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
