# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again once the tree exists, so that at_mean_arrival takes a
# reference register at the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
