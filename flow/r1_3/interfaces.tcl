# Worst setup and hold slack of the paths that the speed grade is judged by, at one corner of the functional mode:
# each track's SRAM read, the ADC input, the detector output and the reset release. A class without a path fails
# the report, since its figure would be missing.
source [file join [file dirname [file dirname [info script]]] report_design.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

puts "interfaces: [file tail $database], [file tail $::env(REPORT_SDC)], $corner corner, $parasitics parasitics"

proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set classes [list \
  "adc input" [list -from [get_ports {adc_data[*] adc_valid}]] \
  "detector output" [list -to [get_ports {det_data[*] det_valid[*]}]] \
  "reset release" [list -to [get_pins -hierarchical */RESET_B]]]
dict for {track cell} [sram_cells] {
  lappend classes "sram read $track" [list -from [sram_pin $cell B_CLK]]
}

set missing 0
foreach {class selection} $classes {
  set setup [worst_slack max {*}$selection]
  set hold [worst_slack min {*}$selection]
  if {$setup eq "" || $hold eq ""} {
    puts "interfaces: FAIL $class has no path"
    incr missing
    continue
  }
  puts [format "interfaces: %-16s setup %7.3f ns  hold %7.3f ns" $class $setup $hold]
}
if {$missing} {
  exit 1
}
