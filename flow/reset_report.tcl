source [file join [file dirname [info script]] report_design.tcl]

puts "reset report: [file tail $database], [file tail $::env(REPORT_SDC)], $corner corner, $parasitics parasitics"
set failures 0

# recovery and removal at every flip-flop reset pin
set reset_pins [get_pins -hierarchical */RESET_B]
set recovery {}
set removal {}
set untimed {}
set tied 0
foreach pin $reset_pins {
  set late [get_property $pin slack_max]
  set early [get_property $pin slack_min]
  if {$late < 1e20} {
    lappend recovery [list $late [get_full_name $pin]]
  }
  if {$early < 1e20} {
    lappend removal [list $early [get_full_name $pin]]
  }
  if {$late >= 1e20 && $early >= 1e20} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      lappend untimed [get_full_name $pin]
    } else {
      incr tied
    }
  }
}

puts [format "%d reset pins, %d timed for recovery, %d for removal, %d tied off, %d others not timed" \
  [llength $reset_pins] [llength $recovery] [llength $removal] $tied [llength $untimed]]
foreach pin [lrange [lsort $untimed] 0 19] {
  puts "  not timed: $pin"
}
foreach check {recovery removal} {
  set timed [set $check]
  if {![llength $timed]} {
    puts "reset report: FAIL, no reset pin is timed for $check"
    incr failures
    continue
  }
  lassign [lindex [lsort -real -index 0 $timed] 0] slack pin
  set verdict ok
  if {$slack < 0} {
    set verdict FAIL
    incr failures
  }
  puts [format "worst %s slack %.3f ns at %s %s" $check $slack $pin $verdict]
}

# Entry points are the pins where the reset inputs end under their set_max_delay. Antenna diodes end paths
# too, and are left out.
foreach port [get_ports {por_n retune_req}] {
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set rows {}
  foreach path $ends {
    set pin [get_property $path endpoint]
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {[$path is_path_delay] && [llength $outputs]} {
      lappend rows [list [get_full_name $pin] [get_property $path slack]]
    }
  }
  if {![llength $rows]} {
    puts "[get_full_name $port]: no set_max_delay, so no asynchronous entry point"
    continue
  }
  puts "[get_full_name $port]: [llength $rows] asynchronous entry points under set_max_delay"
  foreach row [lsort -index 0 $rows] {
    puts [format "  %-64s slack %.3f" {*}$row]
  }
}

if {$failures} {
  puts "reset report: FAIL"
  exit 1
}
puts "reset report: pass"
