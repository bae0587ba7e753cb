# The read path of each SRAM leaves about 0.15 ns at 160 MHz, so B_CLK must never arrive after the clock of the
# flops that capture B_DOUT. The tree builder puts the SRAMs on a macro tree of their own and ignores pin
# latencies, so their clock pins are taken off that tree before the balance and hung afterwards on the register
# tree, on the leaf net of their capture flops or one or two levels above it: the net whose arrival leads every
# capture flop by the least. The netlist is edited through the timer's own commands, which keep it current.

proc sram_cells {} {
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"] {
    if {![regexp {g_track\\?\[(\d+)\\?\]} [get_full_name $cell] -> track]} {
      error "sram clock: no track number in [get_full_name $cell]"
    }
    dict set found $track $cell
  }
  if {[dict size $found] != 8} {
    error "sram clock: found [dict size $found] of 8 SRAMs"
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

proc sram_pin {cell name} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}

# clock and data pins of the 16 flops that capture B_DOUT, through any buffers on the way
proc capture_pins {cell name} {
  set nets [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name =~ B_DOUT*"]]
  set pins {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[get_property $load_cell is_buffer]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]
      } elseif {[get_property $load lib_pin_name] eq "D"} {
        lappend pins [get_pins -of_objects $load_cell -filter "lib_pin_name == $name"]
      }
    }
  }
  if {[llength $pins] != 16} {
    error "sram clock: [get_full_name $cell] has [llength $pins] capture flops, not 16"
  }
  return $pins
}

proc capture_clocks {cell} {
  return [capture_pins $cell CLK]
}

# Worst setup slack at the capture flops, whose D pins only B_DOUT reaches. Path searches from the SRAM clock pin
# crashed the timer in the flow's two-corner sessions.
proc read_slack {cell} {
  return [tcl::mathfunc::min {*}[lmap pin [capture_pins $cell D] {get_property $pin slack_max}]]
}

proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc net_driver {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc driving_buffer {net} {
  set driver [net_driver $net]
  if {[llength $driver] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  return [expr {[get_property $cell is_buffer] ? $cell : ""}]
}

# Take A_CLK and B_CLK off the macro tree, and remove the tree buffers that are left without loads.
proc sram_clock_detach {} {
  set removed 0
  dict for {track cell} [sram_cells] {
    foreach name {A_CLK B_CLK} {
      set pin [sram_pin $cell $name]
      set net [get_nets -of_objects $pin]
      disconnect_pin $net $pin
      while {![llength [net_loads $net]]} {
        set buffer [driving_buffer $net]
        if {$buffer eq ""} {
          break
        }
        set input [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
        delete_instance $buffer
        delete_net $net
        incr removed
        set net $input
      }
    }
  }
  puts "sram clock: SRAM clock pins taken off the macro tree, $removed tree buffers removed"
}

proc earliest_capture {clocks} {
  return [tcl::mathfunc::min {*}[lmap pin $clocks {get_property $pin arrival_max_rise}]]
}

# Each SRAM can hang directly on a candidate net or behind a buffer of its own on it.
# Routing moved the leads by up to 0.05 ns from the placement estimate (runs/r18): B_CLK behind such a buffer came
# about 0.025 ns later, so that is taken off a buffered lead before it is judged. The lead must stay positive
# for the read and small enough that the SRAM does not become its clock's earliest leaf, so the choice aims at
# the middle of that window.
set ::sram_lead_target 0.04
set ::sram_buffer_drift 0.025
set ::sram_tries_max 100
set ::sram_buffers {sg13g2_buf_16 sg13g2_buf_8}

# A whole estimate takes about five seconds at this size, so a trial estimates only the nets that it changed.
proc sram_lead {pins clocks {whole 0}} {
  if {$whole} {
    estimate_parasitics -placement
  } else {
    set net [get_nets -of_objects [lindex $pins 1]]
    ::est::estimate_parasitic_net $net
    set buffer [get_cells -of_objects [net_driver $net]]
    if {[string match sramclk_buf* [get_full_name $buffer]]} {
      ::est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    }
  }
  return [expr {[earliest_capture $clocks] - [get_property [lindex $pins 1] arrival_max_rise]}]
}

# candidate nets: the capture flops' leaf nets and up to two levels above, with the estimate of each one's lead
proc sram_candidates {clocks} {
  set earliest [earliest_capture $clocks]
  set level [lsort -unique [get_nets -of_objects $clocks]]
  set candidates {}
  for {set depth 0} {$depth < 3 && [llength $level]} {incr depth} {
    set above {}
    foreach net $level {
      set driver [net_driver $net]
      if {[llength $driver] == 1} {
        lappend candidates [list [expr {$earliest - [get_property $driver arrival_max_rise]}] $net           [llength [net_loads $net]]]
      }
      set buffer [driving_buffer $net]
      if {$buffer ne ""} {
        lappend above [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
      }
    }
    set level [lsort -unique $above]
  }
  return $candidates
}

# configurations in the order of their estimated distance from the target; a buffer with its wire cost 0.09 to
# 0.12 ns in r18
proc sram_configurations {candidates} {
  set configurations {}
  foreach candidate $candidates {
    lassign $candidate estimate net loads
    if {$loads + 2 <= 8 && $estimate >= 0} {
      lappend configurations [list [expr {abs($estimate - $::sram_lead_target)}] $net direct 0.0]
    }
    if {$loads + 1 <= 8 && $estimate >= 0.08} {
      foreach master $::sram_buffers {
        foreach place {0.0} {
          lappend configurations [list [expr {abs($estimate - 0.1 - $::sram_buffer_drift - $::sram_lead_target)}] \
            $net $master $place]
        }
      }
    }
  }
  return [lsort -real -index 0 $configurations]
}

# A trial buffer is made by hand, since insert_buffer stopped on the estimate's state here (EST-0104). It stands
# at the B_CLK pin, where the legaliser moves it least. Weaker buffers, or one at the net's driver or half way,
# moved the lead by up to 0.05 ns once legalised, so only the two strongest are tried, at the pin.
set ::sram_serial 0

proc sram_apply {net how place pins} {
  if {$how eq "direct"} {
    foreach pin $pins {
      connect_pin $net $pin
    }
    return ""
  }
  set name sramclk_buf_[incr ::sram_serial]
  set output [make_net sramclk_net_$::sram_serial]
  make_instance $name [lindex [get_lib_cells */$how] 0]
  set buffer [get_cells $name]
  connect_pin $net [get_pins -of_objects $buffer -filter "direction == input"]
  connect_pin $output [get_pins -of_objects $buffer -filter "direction == output"]
  foreach pin $pins {
    connect_pin $output $pin
  }
  lassign [[sta::sta_to_db_pin [lindex $pins 1]] getAvgXY] found pin_x pin_y
  lassign [[sta::sta_to_db_pin [net_driver $net]] getAvgXY] found driver_x driver_y
  set x [expr {round($pin_x + $place * ($driver_x - $pin_x))}]
  set y [expr {round($pin_y + $place * ($driver_y - $pin_y))}]
  set instance [[ord::get_db_block] findInst $name]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  return $buffer
}

proc sram_undo {net buffer pins} {
  foreach pin $pins {
    disconnect_pin [get_nets -of_objects $pin] $pin
  }
  if {$buffer ne ""} {
    set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    delete_instance $buffer
    delete_net $output
  }
  ::est::estimate_parasitic_net $net
}

# Trials estimate only the nets that they change, which can differ from a whole estimate by tens of
# picoseconds where the wire is long, so the three best are measured again on a whole estimate.
proc sram_clock_attach {} {
  dict for {track cell} [sram_cells] {
    set clocks [capture_clocks $cell]
    set pins [list [sram_pin $cell A_CLK] [sram_pin $cell B_CLK]]
    set configurations [sram_configurations [sram_candidates $clocks]]
    if {![llength $configurations]} {
      error "sram clock: no net within the fanout limit for track $track"
    }
    set results {}
    foreach configuration [lrange $configurations 0 [expr {$::sram_tries_max - 1}]] {
      lassign $configuration distance net how place
      set buffer [sram_apply $net $how $place $pins]
      set judged [sram_judged $how [sram_lead $pins $clocks]]
      sram_undo $net $buffer $pins
      if {$judged >= 0} {
        lappend results [list [expr {abs($judged - $::sram_lead_target)}] $net $how $place]
      }
    }
    set best ""
    foreach result [lrange [lsort -real -index 0 $results] 0 2] {
      lassign $result distance net how place
      set buffer [sram_apply $net $how $place $pins]
      set judged [sram_judged $how [sram_lead $pins $clocks 1]]
      sram_undo $net $buffer $pins
      if {$judged >= 0 && ($best eq "" || abs($judged - $::sram_lead_target) < [lindex $best 0])} {
        set best [list [expr {abs($judged - $::sram_lead_target)}] $net $how $place]
      }
    }
    if {$best eq ""} {
      error "sram clock: no configuration keeps B_CLK ahead of its capture flops on track $track"
    }
    lassign $best distance net how place
    sram_apply $net $how $place $pins
    set lead [sram_lead $pins $clocks 1]
    puts [format "sram clock: track %d on %s %s at %.1f, lead %.3f ns (%.3f judged), %d of %d tried" $track \
      [get_full_name $net] $how $place $lead [sram_judged $how $lead] [llength $results] [llength $configurations]]
  }
}

proc sram_judged {how lead} {
  return [expr {$how eq "direct" ? $lead : $lead - $::sram_buffer_drift}]
}

# B_CLK against the capture flops' clocks, and the read slack, of each track
proc sram_clock_report {stage} {
  dict for {track cell} [sram_cells] {
    set clock [sram_pin $cell B_CLK]
    set arrivals [lmap pin [capture_clocks $cell] {get_property $pin arrival_max_rise}]
    puts [format "sram clock: %s track %d B_CLK %.3f ns, capture flops %.3f to %.3f ns, lead %.3f ns, read slack %.3f ns" \
      $stage $track [get_property $clock arrival_max_rise] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::min {*}$arrivals] - [get_property $clock arrival_max_rise]}] \
      [read_slack $cell]]
  }
}
