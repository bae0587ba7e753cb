source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)

# slow corner only, as the mode reads it in sign-off
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_DIR)/lib/$::env(SRAM_NAME)_slow_1p08V_125C.lib
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)

# from the clock tree on, port delays take their reference pins and clocks are propagated
set built [regexp {^[4-6]_} $::env(REPORT_DB)]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if {[llength $path] == 0} {
    puts "timing: $name no path"
    continue
  }
  puts [format "timing: %s worst setup slack %.3f ns" $name [get_property [lindex $path 0] slack]]
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
