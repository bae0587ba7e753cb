# The SDC holds test_mode at 0, so repair_design leaves its net alone and the port drives some fifty pins
# across the die at a slew of 3 ns. The case is lifted for one repair, and the SDC below sets it again.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# clock nets on the upper layers, as flow/parasitics.tcl estimates them
set_routing_layers -clock Metal4-Metal5

# The tree builder pads branches with whole buffers against average arrivals and leaves stars above the
# fanout limit. The balance evens every clock's leaves out to the latest leaf of all clocks at the slow
# corner, so the three trees also arrive together when the test clock drives them all.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
estimate_parasitics -placement

# The port budgets count from the mean clock arrival, which exists only now that the tree is built. The SDC
# is read again so that its port delays take their reference pins, then the skipped repair runs.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
