set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# the net a scan input reaches inside, past its port buffer
proc input_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# the port a clock net comes from, through buffers and clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Orders flops up the west half of their region and down the east half, in 20 um bands taken alternately
# east and west, so both ends of a chain lie near the south edge.
proc chain_order {flops} {
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set across [expr {$row % 2 ? 100000000 - $x : $x}]
      lappend keyed [list $inst [expr {$row * 100000000 + $across}]]
    }
    set sorted [lsort -integer -index 1 [expr {$side eq "west" ? "-increasing" : "-decreasing"}] $keyed]
    foreach entry $sorted {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# flops by clock domain
foreach domain {ck_data ck_servo pclk} {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set name [$clock_net getName]
  if {![info exists port_of($name)]} {
    set port_of($name) [clock_port $clock_net]
  }
  if {![info exists flops($port_of($name))]} {
    error "scan: no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  lappend flops($port_of($name)) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains 0 to 5 share the ck_data flops in six columns of equal count, west to east.
set chains {}
set data_flops [lsort -integer -index 1 $flops(ck_data)]
set count [llength $data_flops]
for {set chain 0} {$chain < 6} {incr chain} {
  set first [expr {$chain * $count / 6}]
  set last [expr {($chain + 1) * $count / 6 - 1}]
  lappend chains [chain_order [lrange $data_flops $first $last]]
}
lappend chains [chain_order $flops(ck_servo)]
lappend chains [chain_order $flops(pclk)]

# A chain that ended on a synchronizer's first stage would capture scan data into it as a crossing, and one
# that ended on an SRAM read capture flop would show the SRAM's unknown output at scan_out until its first
# read. The last flop that is neither moves to the end.
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    if {![string match *meta_q* $name] && ![string match *read_data_q* $name]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain holds no flop that may end it"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lset chains $chain $order
}

# port buffers
# Global placement buffers the ports before this hook, when the RTL still leaves scan_in unread and ties
# scan_out low, so these ports get their buffers here. The stitching below reaches past them.
for {set chain 0} {$chain < 8} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets [$net getName]] -buffer_name scan_port
  }
}

# stitching
set scan_en [input_net scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [input_net "scan_in\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_en
    set previous [[$inst findITerm Q] getNet]
    puts $report "$chain [$inst getName]"
  }

  # The RTL ties scan_out low. The chain's last Q takes the place of the tie cell.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set load $port
  set tie_net [$port getNet]
  set driver [driver_of $tie_net]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set load [[$driver getInst] findITerm A]
    set tie_net [$load getNet]
    set driver [driver_of $tie_net]
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
    error "scan: scan_out\[$chain\] is not tied low"
  }
  $load disconnect
  $load connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain on [lindex {ck_data ck_data ck_data ck_data ck_data ck_data ck_servo pclk} $chain],\
    [llength [lindex $chains $chain]] flops"
}
close $report

# supplies for the cells added since the grid, placement buffers included
global_connect
