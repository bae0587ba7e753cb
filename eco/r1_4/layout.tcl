# Revision 1.4 on release 1.3's final database: the cones of eco/cone_copy.py's patch are added, the cells that
# they leave without a load are removed, and only the new cells are placed. Every other cell keeps its master,
# place and orientation.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)
package require json
set block [ord::get_db_block]

remove_fillers
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set released_pins {}
foreach net [$block getNets] {
  dict set released_pins [$net getName] [llength [$net getITerms]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set stream [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc find_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      return 1
    }
  }
  return 0
}

# A cell whose outputs drive nothing; flops, clock gates, macros, spares and physical cells are never taken.
proc unloaded {inst} {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]
      || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp|antenna|fill|decap)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [has_load $net]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

# cells that drive nothing before the patch stay out of the sweep
set idle_before {}
foreach inst [$block getInsts] {
  if {[unloaded $inst]} {
    dict set idle_before [$inst getName] 1
  }
}
puts "eco: [dict size $idle_before] cells drive nothing before the patch"

# nets of the patch
# Every net that the patch names on a released pin is read before anything is rewired.
set nets {}
proc patch_net {ref} {
  if {[dict exists $ref new]} {
    set name [dict get $ref new]
    if {![dict exists $::nets $name]} {
      if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
      }
      set net [odb::dbNet_create $::block $name]
      $net setSigType SIGNAL
      dict set ::nets $name $net
    }
    return [dict get $::nets $name]
  }
  set net [[find_pin [find_cell [dict get $ref inst]] [dict get $ref pin]] getNet]
  if {$net eq "NULL"} {
    error "eco: [dict get $ref inst]/[dict get $ref pin] is not connected"
  }
  return $net
}

# A new register takes its clock, reset and scan enable from the branch of its siblings' trees nearest the first
# sibling that has room below the fanout limit, counting the registers placed before it.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set taken_sinks {}
proc roomy_branch {flop pin} {
  lassign [centre [find_cell [dict get $flop sibling]]] x y
  set best ""
  foreach name [dict get $flop siblings] {
    set sibling [find_cell $name]
    set net [[find_pin $sibling $pin] getNet]
    set count [expr {[sinks $net] + ([dict exists $::taken_sinks [$net getName]] ?
      [dict get $::taken_sinks [$net getName]] : 0)}]
    if {$count >= 8} {
      continue
    }
    lassign [centre $sibling] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no $pin branch with room for [dict get $flop name]"
  }
  dict incr ::taken_sinks [$best getName]
  return $best
}

set added {}
set replaced {}
foreach module $patch {
  set connections {}
  foreach cell [dict get $module cells] {
    dict for {pin ref} [dict get $cell pins] {
      lappend connections [dict get $cell name] $pin [patch_net $ref]
    }
  }
  foreach flop [dict get $module flops] {
    dict for {pin ref} [dict get $flop pins] {
      if {$pin in {CLK RESET_B}} {
        set net [roomy_branch $flop $pin]
      } else {
        set net [patch_net $ref]
      }
      lappend connections [dict get $flop name] $pin $net
    }
  }
  set targets {}
  foreach target [dict get $module targets] {
    lappend targets [find_pin [find_cell [dict get $target inst]] [dict get $target pin]] \
      [patch_net [dict get $target net]]
  }

  # new cells; registers become scan flops as in the rest of the block
  foreach cell [dict get $module cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    lappend added [odb::dbInst_create $block $master [dict get $cell name]]
  }
  set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
  foreach flop [dict get $module flops] {
    if {[dict get $flop master] ne "sg13g2_dfrbpq_1"} {
      error "eco: register [dict get $flop name] is a [dict get $flop master]"
    }
    lappend added [odb::dbInst_create $block $scan_master [dict get $flop name]]
  }
  foreach {name pin net} $connections {
    [find_pin [find_cell $name] $pin] connect $net
  }

  # targets onto the new cones
  foreach {iterm net} $targets {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend replaced $old
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$old getName] -> [$net getName]"
  }
}

# sweep
# Cells left without a load go, with the antenna diodes on their outputs, until none is left.
set removed {}
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![dict exists $idle_before [$inst getName]] && [unloaded $inst]} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        if {[[$diode getMaster] getType] eq "CORE_ANTENNACELL"} {
          lappend removed [$diode getName]
          odb::dbInst_destroy $diode
        }
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "eco: [llength $removed] cells removed: $removed"

# scan
# Each new register goes into the chain after a released register of its module with the same clock and reset,
# and takes over the scan input of the next flop.
set chains {}
set stream [open $::env(ECO_CHAINS)]
while {[gets $stream line] >= 0} {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
    lappend chains [list $chain $name]
  } elseif {$line ne ""} {
    error "eco: not a chain line: $line"
  }
}
close $stream
foreach module $patch {
  set previous ""
  foreach flop [dict get $module flops] {
    if {$previous eq ""} {
      set previous [dict get $flop sibling]
    }
    set index [lsearch -exact -index 1 $chains $previous]
    if {$index < 0 || $index + 1 >= [llength $chains]
        || [lindex $chains $index 0] != [lindex $chains [expr {$index + 1}] 0]} {
      error "eco: $previous is not followed in its chain"
    }
    set chain [lindex $chains $index 0]
    set next [find_cell [lindex $chains [expr {$index + 1}] 1]]
    set inst [find_cell [dict get $flop name]]
    set scan_in [[find_pin $next SCD] getNet]
    [find_pin $inst SCD] connect $scan_in
    [find_pin $inst SCE] connect [roomy_branch $flop SCE]
    [find_pin $next SCD] disconnect
    [find_pin $next SCD] connect [[find_pin $inst Q] getNet]
    set chains [linsert $chains [expr {$index + 1}] [list $chain [dict get $flop name]]]
    set previous [dict get $flop name]
    puts "eco: [dict get $flop name] in chain $chain before [$next getName]"
  }
}
set stream [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $chains {
  puts $stream [join $entry " "]
}
close $stream

# fanout
# The patched netlist comes from synthesis, which leaves fanout to the flow's repairs, and its cones add loads to
# released nets. The new loads of a net over Liberty's limit of 8 sinks, antenna diodes aside, go behind buffers
# of their own, with released loads too where the net had no room left. Every such net is in ck_servo's domain,
# whose 20 ns period leaves room for a buffer.
set fresh {}
foreach inst $added {
  dict set fresh [$inst getName] 1
}
set patched_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set patched_nets [$net getName] $net
    }
  }
}
set buffer_master [[ord::get_db] findMaster $::env(ECO_BUFFER)]
set buffers 0
dict for {name net} $patched_nets {
  set count [sinks $net]
  if {$count <= 8} {
    continue
  }
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $fresh [[$iterm getInst] getName]]} {
      lappend moved $iterm
    }
  }
  set new [llength $moved]
  foreach iterm [$net getITerms] {
    set groups [expr {([llength $moved] + 7) / 8}]
    if {$count - [llength $moved] + $groups <= 8} {
      break
    }
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master getType] ne "CORE_ANTENNACELL" && [lsearch -exact $moved $iterm] < 0} {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$master isSequential] && ![string match D [[$iterm getMTerm] getName]]} {
        error "eco: $name would move [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend moved $iterm
    }
  }
  set groups [expr {([llength $moved] + 7) / 8}]
  if {$count - [llength $moved] + $groups > 8} {
    error "eco: $name has $count sinks, and moving [llength $moved] leaves too many"
  }
  set size [expr {([llength $moved] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set buffer [odb::dbInst_create $block $buffer_master eco_r1_4_fanout_$buffers]
    set branch [odb::dbNet_create $block eco_r1_4_fanout_net_$buffers]
    $branch setSigType SIGNAL
    [find_pin $buffer A] connect $net
    [find_pin $buffer X] connect $branch
    foreach iterm [lrange $moved [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      $iterm disconnect
      $iterm connect $branch
    }
    lappend added $buffer
    dict set fresh [$buffer getName] 1
    incr buffers
  }
  puts "eco: $name had $count sinks, $new new and [expr {[llength $moved] - $new}] released ones now behind\
    $groups buffers"
}

# placement
# A new cell starts at the mean place of the cells on its data nets, new ones once they have a place; clock, reset
# and scan pins, whose nets span the region, do not count. The detailed placer then legalizes the new cells alone.
set places {}
set infrastructure {CLK RESET_B SCE SCD}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $infrastructure} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$other getMTerm] getName] in $infrastructure} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $fresh $name]} {
          if {![dict exists $places $name]} {
            continue
          }
          lassign [dict get $places $name] cx cy
        } else {
          lassign [centre $neighbour] cx cy
        }
        incr x $cx
        incr y $cy
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $places [$inst getName]]} {
    error "eco: no place for [$inst getName]"
  }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $fresh [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nothing released may have moved or changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $fresh $name]} {
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $released $name] || [dict get $released $name] ne $now} {
    puts "eco: cell $name differs from release 1.3"
    incr changed
  }
}
if {$changed} {
  error "eco: $changed released cells changed"
}
if {[llength [$block getInsts]] != [dict size $released] + [llength $added] - [llength $removed]} {
  error "eco: [llength [$block getInsts]] cells, expected [dict size $released] + [llength $added]\
    - [llength $removed]"
}

# nets to route again: pins added or removed
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $released_pins $name]
      || [dict get $released_pins $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets to route\
  ($rerouted had wires)"
global_route -end_incremental -allow_congestion -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

# The database and the DEF are written before any extraction, which would drop the router's patches.
set output [file rootname $::env(ECO_OUTPUT)]
write_db $::env(RESULTS_DIR)/$output.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/$output.def
write_verilog $::env(RESULTS_DIR)/$output.v -remove_cells [find_physical_only_masters]
