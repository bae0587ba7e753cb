proc tree_loads {pin} {
  set cell [get_cells -of_objects $pin]
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {$net in {"" NULL}} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc is_tree_pin {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return 1
  }
  return [expr {[get_property $cell is_clock_gate] && [get_property $pin lib_pin_name] eq "CLK"}]
}

proc clock_roots {} {
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend roots {*}[get_pins -of_objects [get_nets [get_full_name $source]] -filter "direction == input"]
    }
  }
  return $roots
}

proc collect {pin} {
  if {![is_tree_pin $pin]} {
    return
  }
  lappend ::tree_pins $pin
  foreach load [tree_loads $pin] {
    collect $load
  }
}

# latest leaf arrival below each tree pin, and the pins that drive leaves
proc measure {pin} {
  if {[get_property $pin is_register_clock]} {
    set arrival [get_property $pin arrival_max_rise]
    set ::latest([get_full_name $pin]) $arrival
    return $arrival
  }
  if {![is_tree_pin $pin]} {
    return ""
  }
  set worst ""
  foreach load [tree_loads $pin] {
    set arrival [measure $load]
    if {$arrival ne "" && ($worst eq "" || $arrival > $worst)} {
      set worst $arrival
    }
    if {[get_property $load is_register_clock]} {
      set ::leaf_drivers([get_full_name $pin]) $pin
    }
  }
  set ::latest([get_full_name $pin]) $worst
  return $worst
}

proc measure_all {} {
  array unset ::latest
  array unset ::leaf_drivers
  set worst 0.0
  foreach root [clock_roots] {
    set arrival [measure $root]
    if {$arrival ne ""} {
      set worst [expr {max($worst, $arrival)}]
    }
  }
  return $worst
}

proc leaves_below {pin} {
  if {[get_property $pin is_register_clock]} {
    return [list $pin]
  }
  set leaves {}
  if {[is_tree_pin $pin]} {
    foreach load [tree_loads $pin] {
      lappend leaves {*}[leaves_below $load]
    }
  }
  return $leaves
}

proc latest_of {leaves} {
  return [tcl::mathfunc::max {*}[lmap leaf $leaves {get_property $leaf arrival_max_rise}]]
}

# Buffers go one at a time in front of the highest pin whose leaves all arrive a step early, and in front of
# leaves that share a net with deeper branches, while the latest of them stays a step early.
proc pad {pin target} {
  set count 0
  set leaves [leaves_below $pin]
  if {![llength $leaves]} {
    return 0
  }
  # buffer and net names differ, since Verilog allows no instance and net of one name
  while {$target - [latest_of $leaves] >= $::pad_step} {
    insert_buffer -buffer_cell $::pad_cell -load_pins $pin -buffer_name clkpad_buf -net_name clkpad_net
    incr count
  }

  set direct {}
  set branches 0
  foreach load [tree_loads $pin] {
    if {[get_property $load is_register_clock]} {
      lappend direct $load
    } elseif {[is_tree_pin $load]} {
      incr count [pad $load $target]
      incr branches
    }
  }
  if {$branches && [llength $direct]} {
    while {$target - [latest_of $direct] >= $::pad_step} {
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $direct -buffer_name clkpad_buf -net_name clkpad_net
      incr count
    }
  }
  return $count
}

# clock drivers above the fanout limit
set ::tree_pins {}
foreach root [clock_roots] {
  collect $root
}
set split 0
foreach pin $::tree_pins {
  set loads [tree_loads $pin]
  if {[llength $loads] <= 8} {
    continue
  }
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] 0] $load]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set groups [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set index 0} {$index < [llength $sorted]} {incr index $size} {
    set group [lmap entry [lrange $sorted $index [expr {$index + $size - 1}]] {lindex $entry 1}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group -buffer_name clksplit_buf -net_name clksplit_net
    incr split
  }
}
puts "clock balance: $split buffers split drivers above a fanout of 8"

# steps of one buffer, then weaker leaf drivers
set ::pad_cell sg13g2_buf_4
set ::pad_step 0.1
set target [measure_all]
set padded 0
foreach root [clock_roots] {
  incr padded [pad $root $target]
}
puts [format "clock balance: target %.3f ns, %d buffers padded, latest leaf %.3f ns" $target $padded [measure_all]]

# A weaker leaf driver adds 0.01 to 0.1 ns. It is kept only where its leaves stay within 20 ps of the target
# and below 0.18 ns of slew, which is about 0.12 ns at the typical corner, where signoff allows 0.15.
measure_all
set resized 0
foreach name [array names ::leaf_drivers] {
  set pin $::leaf_drivers($name)
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![get_property $cell is_buffer] || $target - $::latest($name) < 0.03} {
    continue
  }
  set leaves {}
  foreach load [tree_loads $pin] {
    if {[get_property $load is_register_clock]} {
      lappend leaves $load
    }
  }
  foreach weaker {sg13g2_buf_4 sg13g2_buf_8 ""} {
    if {$weaker eq ""} {
      replace_cell $cell $master
      break
    }
    replace_cell $cell $weaker
    set worst [tcl::mathfunc::max {*}[lmap leaf $leaves {get_property $leaf arrival_max_rise}]]
    set slew [tcl::mathfunc::max {*}[lmap leaf $leaves {get_property $leaf slew_max}]]
    if {$worst <= $target + 0.02 && $slew <= 0.18} {
      incr resized
      break
    }
  }
}
puts [format "clock balance: %d leaf drivers weakened, latest leaf %.3f ns" $resized [measure_all]]
