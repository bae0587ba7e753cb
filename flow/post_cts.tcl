# The port budgets count from the mean clock arrival, which exists only now that the tree is built. The SDC
# is read again so that its port delays take their reference pins, then the skipped repair runs.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
