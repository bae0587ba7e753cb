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

set added {}
set replaced {}
foreach module $patch {
  set connections {}
  foreach cell [concat [dict get $module cells] [dict get $module flops]] {
    dict for {pin ref} [dict get $cell pins] {
      lappend connections [dict get $cell name] $pin [patch_net $ref]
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
    [find_pin $inst SCE] connect [[find_pin $next SCE] getNet]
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

# placement
# A new cell starts at the mean place of the released cells on its nets, and of new cells once those have one;
# the detailed placer then legalizes the new cells alone.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set fresh {}
foreach inst $added {
  dict set fresh [$inst getName] 1
}
set places {}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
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
