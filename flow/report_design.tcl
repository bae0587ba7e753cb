set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner $::env(REPORT_CORNER)
if {![dict exists $corners $corner]} {
  error "report: no corner $corner, only [dict keys $corners]"
}
lassign [dict get $corners $corner] cell_corner sram_corner

set database $::env(REPORT_DB)
if {![file exists $database]} {
  set database $::env(RESULTS_DIR)/$database
}
if {![file readable $database] || ![file readable $::env(REPORT_SDC)]} {
  error "report: can't read $database or $::env(REPORT_SDC)"
}

# design, one corner, one mode
read_db $database
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(SRAM_DIR)/lib/$::env(SRAM_NAME)_$sram_corner.lib

# Parasitics come ahead of the SDC, so that its port budgets pick their reference pins with wires. Estimated
# ones are estimated again once the clocks exist, for the clock wire RC.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
if {$spef ne ""} {
  if {![file readable $spef]} {
    error "report: can't read $spef"
  }
  read_spef $spef
  set parasitics "spef [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
}
