source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPAIR_INPUT)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Signoff's port budgets refuse to replace an input delay that has a reference pin, so a session holds the
# constraints of one mode only, and they are the first it reads. Wires are estimated ahead of them, so that
# the reference pins are picked with wire delays.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Shift only adds hold buffers. In func, buffers stay where they are, so that no shift hold fix is undone.
if {$::env(REPAIR_MODE) eq "shift"} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  repair_timing_helper -skip_buffer_removal
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
