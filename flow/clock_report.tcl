source [file join [file dirname [info script]] report_design.tcl]

# The limits are the specification's: insertion delay is the latest arrival at a leaf, and skew the latest less
# the earliest arrival over a domain's leaves, both with the derates.
set latency_limit 2.7
set skew_limits {ck_data 0.5 ck_servo 0.8 pclk 0.8}
set root_gate [get_cells u_ctrl/u_root_gate/u_cell]

# Walks the tree from a net down to the register clock pins, through buffers, inverters and clock gates. Each
# leaf is kept with its group, and every pin passed is kept for the slew check.
proc walk {net group} {
  global leaves tree_pins root_gate

  # the tree's dummy loads drive nothing
  if {$net in {"" NULL}} {
    return
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend tree_pins $pin
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin is_register_clock]} {
      if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        lappend leaves($group,sram) $pin
      } else {
        lappend leaves($group) $pin
      }
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend tree_pins $output
      walk [get_nets -quiet -of_objects $output] $group
    } elseif {[get_property $cell is_clock_gate] && [get_property $pin lib_pin_name] eq "CLK"} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend tree_pins $output
      set inner [expr {$cell eq $root_gate ? "gated" : "bank-gated"}]
      walk [get_nets -quiet -of_objects $output] [expr {$group eq "raw" ? $inner : "bank-gated"}]
    }
  }
}

puts "clock report: [file tail $database], [file tail $::env(REPORT_SDC)], $corner corner, $parasitics parasitics"
set failures 0

# insertion delay and skew, by source port
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set domain [get_full_name $source]
    array unset leaves
    set tree_pins {}
    walk [get_nets $domain] raw

    puts ""
    puts [format "%-8s %-8s %-12s %6s %8s %8s" clock domain group pins min max]
    set earliest {}
    set latest {}
    foreach group {raw gated bank-gated} {
      foreach key [list $group $group,sram] {
        if {![info exists leaves($key)]} {
          continue
        }
        set early {}
        set late {}
        foreach pin $leaves($key) {
          lappend early [get_property $pin arrival_min_rise]
          lappend late [get_property $pin arrival_max_rise]
        }
        set low [tcl::mathfunc::min {*}$early]
        set high [tcl::mathfunc::max {*}$late]
        set label [expr {[string match *,sram $key] ? "sram ($group)" : $group}]
        puts [format "%-8s %-8s %-12s %6d %8.3f %8.3f" [get_name $clock] $domain $label [llength $leaves($key)] $low $high]
        lappend earliest $low
        lappend latest $high
      }
    }
    if {![llength $latest]} {
      puts "clock report: FAIL $domain reaches no leaf"
      incr failures
      continue
    }

    set latency [tcl::mathfunc::max {*}$latest]
    set skew [expr {$latency - [tcl::mathfunc::min {*}$earliest]}]
    set skew_limit [dict get $skew_limits $domain]
    set verdict ok
    if {$latency > $latency_limit || $skew > $skew_limit} {
      set verdict FAIL
      incr failures
    }
    puts [format "%-8s %-8s insertion delay %.3f (limit %.1f), skew %.3f (limit %.1f) %s" \
      [get_name $clock] $domain $latency $latency_limit $skew $skew_limit $verdict]
    set domain_pins($domain) $tree_pins
    set domain_clock($domain) [get_name $clock]
  }
}

# With one clock on several ports, the ports' trees are compared too.
foreach clock [all_clocks] {
  set ports [get_property $clock sources]
  if {[llength $ports] > 1} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    puts ""
    puts [format "%s over %d ports: arrivals %.3f to %.3f, spread %.3f" [get_name $clock] [llength $ports] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
      [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
  }
}

# SDC clock slew limits, as the timer holds them
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set constraints [read $stream]
close $stream
file delete $written
set design_limit ""
set slew_limits {}
foreach line [split $constraints "\n"] {
  if {![string match set_max_transition* $line] || [string match *-data_path* $line]} {
    continue
  }
  if {[regexp {([0-9.]+) \[current_design\]} $line -> limit]} {
    set design_limit $limit
  } elseif {[regexp {([0-9.]+) \[get_clocks \{?([^\}\]]+)\}?\]} $line -> limit name]} {
    dict set slew_limits $name $limit
  }
}

puts ""
foreach domain [array names domain_pins] {
  set limits $design_limit
  if {[dict exists $slew_limits $domain_clock($domain)]} {
    lappend limits [dict get $slew_limits $domain_clock($domain)]
  }
  if {![llength $limits]} {
    puts "$domain: the SDC sets no clock slew limit"
    continue
  }
  set limit [tcl::mathfunc::min {*}$limits]
  set over 0
  set worst 0.0
  puts [format "%-60s %8s %8s" "$domain clock tree pin" slew limit]
  foreach pin $domain_pins($domain) {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    set mark ""
    if {$slew > $limit} {
      set mark " over"
      incr over
    }
    puts [format "%-60s %8.3f %8.3f%s" [get_full_name $pin] $slew $limit $mark]
  }
  puts [format "%s: %d clock tree pins, worst slew %.3f, %d over the limit of %.3f" $domain \
    [llength $domain_pins($domain)] $worst $over $limit]
  if {$over} {
    incr failures
  }
}

if {$failures} {
  puts "clock report: FAIL, $failures limits missed"
  exit 1
}
puts "clock report: pass"
