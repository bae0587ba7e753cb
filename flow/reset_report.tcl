source [file join [file dirname [info script]] report_design.tcl]

puts "reset report: [file tail $database], [file tail $::env(REPORT_SDC)], $corner corner, $parasitics parasitics"
set failures {}
set reset_ports [get_ports {por_n retune_req}]

# The test clock alone drives all three clock ports in shift.
set mode func
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] == 3} {
    set mode shift
  }
}
puts "reset: run $mode $corner [llength [all_clocks]] clocks"

# reset pins, the constrained pins of every recovery check in the libraries
set reset_pins {}
set pin_counts {}
foreach lib_cell [get_lib_cells */*] {
  set checked {}
  foreach edge [join [get_timing_edges -of_objects $lib_cell]] {
    if {[$edge role] eq "recovery"} {
      lappend checked [get_name [$edge to]]
    }
  }
  set cells [get_cells -quiet -hierarchical -filter "ref_name == [get_name $lib_cell]"]
  if {![llength $checked] || ![llength $cells]} {
    continue
  }
  foreach port [lsort -unique $checked] {
    set pins [get_pins -of_objects $cells -filter "lib_pin_name == $port"]
    lappend reset_pins {*}$pins
    dict set pin_counts "[get_name $lib_cell]/$port" [llength $pins]
  }
}
set clock_gates [get_cells -quiet -hierarchical -filter is_clock_gate]
set memories [get_cells -quiet -hierarchical -filter is_memory]
set gate_pins 0
set memory_pins 0
foreach pin $reset_pins {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    incr gate_pins
  } elseif {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    incr memory_pins
  }
}
puts "reset: pins [llength $reset_pins] clock_gates $gate_pins/[llength $clock_gates] srams $memory_pins/[llength $memories]"
dict for {name count} $pin_counts {
  puts "reset: cell $name $count"
}
if {![llength $reset_pins]} {
  lappend failures "no reset pin found"
}

# Each register is given the clock port whose tree reaches it, through buffers, inverters and clock gates.
proc trace_clock {net domain} {
  global domains
  if {$net in {"" NULL}} {
    return
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin is_register_clock]} {
      set domains([get_full_name $cell]) $domain
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]
              || ([get_property $cell is_clock_gate] && [get_property $pin lib_pin_name] eq "CLK")} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      trace_clock [get_nets -quiet -of_objects $output] $domain
    }
  }
}
foreach port [get_ports {ck_data ck_servo pclk}] {
  trace_clock [get_nets [get_full_name $port]] [get_full_name $port]
}

# Entry points are the reset pins whose fan-in, with case analysis ignored, starts at ports only. Those are the
# first stages of the reset synchronizers.
proc startpoints {pin} {
  set names {}
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {
    lappend names [get_full_name $start]
  }
  return [lsort -unique $names]
}

proc tie_driver {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set ref [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match sg13g2_tiehi* $ref]} {
      return $ref
    }
  }
  return ""
}

# A check ends on the edge that a single cycle gives (recovery on the next edge, removal on the same one)
# unless a multicycle path moves it.
proc check_cycles {end} {
  set period [get_property [$end target_clk] period]
  set edge [expr {([$end data_required_time] + [$end margin] - [$end target_clk_delay]) * 1e9}]
  return [expr {round($edge / $period)}]
}

set timed 0
set entries 0
set tied {}
set worst {}
set entry_ports {}
foreach pin $reset_pins {
  set name [get_full_name $pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set domain [expr {[info exists domains($cell)] ? $domains($cell) : "none"}]
  set recovery {}
  set removal {}
  set delays {}
  set problems {}
  foreach end [find_timing_paths -to $pin -path_delay min_max -group_path_count 20 -endpoint_path_count 20] {
    set slack [expr {[$end slack] * 1e9}]
    set start [get_full_name [get_property $end startpoint]]
    if {[$end is_path_delay]} {
      set limit [expr {([$end data_required_time] + [$end margin]) * 1e9}]
      set clocked [expr {[get_property $end startpoint_clock] ni {"" NULL}}]
      lappend delays [list [$end min_max] $start $slack $limit $clocked]
    } elseif {[$end is_check] && [$end check_role] in {recovery removal}} {
      set role [$end check_role]
      set cycles [check_cycles $end]
      if {$cycles != ($role eq "recovery" ? 1 : 0)} {
        lappend problems "multicycle $role on cycle $cycles from $start"
      }
      lappend $role [list $slack $start [get_name [$end target_clk]]]
    }
  }
  set tie [tie_driver $pin]
  if {$tie ne "" && ![llength $recovery] && ![llength $removal] && ![llength $delays]} {
    lappend tied [list $name $tie]
    continue
  }

  set starts [startpoints $pin]
  set entry [expr {[llength $starts] > 0}]
  set from_reset_port 0
  foreach start $starts {
    if {[llength [get_ports -quiet $start]] == 0} {
      set entry 0
    } elseif {$start in {por_n retune_req}} {
      set from_reset_port 1
    }
  }
  set entry [expr {$entry && $from_reset_port}]

  if {$entry && $mode eq "func"} {
    # set_max_delay and set_false_path -hold from por_n and retune_req, nothing else
    incr entries
    set ports {}
    set slacks {}
    foreach delay $delays {
      lassign $delay side start slack limit clocked
      if {!$clocked} {
        lappend problems "no set_input_delay on $start"
      }
      if {$side eq "max" && $start in {por_n retune_req}} {
        lappend ports $start
        lappend slacks $slack
        set limits($start) $limit
      } else {
        lappend problems "set_max_delay or set_min_delay ($side) from $start"
      }
    }
    foreach check $recovery {
      lappend problems "recovery from [lindex $check 1] without set_max_delay"
    }
    foreach check $removal {
      lappend problems "removal from [lindex $check 1] without set_false_path -hold"
    }
    if {![llength $ports]} {
      lappend problems "no set_max_delay from por_n or retune_req"
    }
    foreach port [lsort -unique $ports] {
      dict lappend entry_ports $port $name
    }
    if {[llength $slacks]} {
      set slack [tcl::mathfunc::min {*}$slacks]
      if {$slack < 0} {
        lappend problems "max delay slack [format %.3f $slack]"
      }
      set reason "asynchronous input: set_max_delay [format %.3f $limits([lindex $ports 0])], set_false_path -hold"
      puts [format "reset: entry %s %s %s %.3f %s" $name $domain [join [lsort -unique $ports] ,] $slack $reason]
    }
  } else {
    foreach delay $delays {
      lassign $delay side start
      lappend problems "set_max_delay or set_min_delay ($side) from $start"
    }
    if {![llength $recovery]} {
      lappend problems "no recovery check"
    }
    if {![llength $removal]} {
      lappend problems "no removal check"
    }
    if {![llength $problems]} {
      incr timed
    }
    if {$entry} {
      set first [lindex [lsort -real -index 0 $recovery] 0]
      set early [lindex [lsort -real -index 0 $removal] 0]
      if {[llength $first] && [llength $early]} {
        puts [format "reset: entry %s %s %s %.3f tester input, no exception, removal %.3f" $name $domain \
          [lindex $first 1] [lindex $first 0] [lindex $early 0]]
        dict lappend entry_ports [lindex $first 1] $name
      }
      incr entries
    }
    foreach role {recovery removal} {
      if {![llength [set $role]]} {
        continue
      }
      lassign [lindex [lsort -real -index 0 [set $role]] 0] slack start clock
      set key [list $clock $domain $role]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $name]
      }
      dict incr counts [list $clock $domain $role]
    }
  }
  foreach problem [lsort -unique $problems] {
    lappend failures "$name: $problem"
  }
}

# worst slack by clock and domain, of the pins timed without exception
foreach key [lsort [dict keys $worst]] {
  lassign $key clock domain role
  lassign [dict get $worst $key] slack name
  puts [format "reset: worst %s %s %s %d %.3f %s" $clock $domain $role [dict get $counts $key] $slack $name]
  if {$slack < 0} {
    lappend failures "$name: $role slack [format %.3f $slack]"
  }
}
foreach entry [lsort -index 0 $tied] {
  puts "reset: tied [lindex $entry 0] [lindex $entry 1]"
}
foreach port {por_n retune_req} {
  set count [expr {[dict exists $entry_ports $port] ? [llength [dict get $entry_ports $port]] : 0}]
  puts "reset: port $port $count"
}
puts "reset: timed $timed [llength $reset_pins] entries $entries tied [llength $tied]"

foreach failure [lrange $failures 0 49] {
  puts "reset: fail $failure"
}
if {[llength $failures] > 50} {
  puts "reset: fail and [expr {[llength $failures] - 50}] more"
}
if {[llength $failures]} {
  puts "reset report: FAIL"
  exit 1
}
puts "reset report: pass"
