# Revision 1.1 on release 1.0's routed block, by rewiring and spare cells only. Every cell keeps its master,
# place and orientation, and only Metal1 to Metal5 and their vias are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# helpers
# Names are those of release 1.0's database, with the brackets of bus bits escaped.
proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc net_of {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$name is not connected"
  }
  return $net
}

proc signal_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Liberty's fanout limit, antenna diodes not counted
proc sinks {net} {
  set count 0
  foreach load [loads_of $net] {
    if {[[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# A signal's copies are the nets of its buffer tree. A new load goes on the copy with room under the fanout
# limit whose driver is nearest to the load, never on a port's own net, which only its buffer may load.
proc copies {net} {
  set result [list $net]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend result {*}[copies [net_of $inst X]]
    }
  }
  return $result
}

proc roomy_copy {net near} {
  while {![catch {driver_of $net} driver] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set net [net_of $driver A]
  }
  lassign [centre $near] x y
  set best ""
  foreach copy [copies $net] {
    if {[sinks $copy] >= 8 || [llength [$copy getBTerms]] > 0} {
      continue
    }
    if {[catch {driver_of $copy} driver]} {
      set distance 0
    } else {
      lassign [centre $driver] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no copy of [$net getName] below the fanout limit"
  }
  return $best
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

set ::touched {}
proc connect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::touched [$net getName] $net
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
    [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A spare is free while every input sits on a tie cell's net. The nearest free spare of the kind to the mean
# place of the given cells is taken.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match sg13g2_tie* [[[driver_of $net] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set ::spares_taken {}
proc take_spare {kind near} {
  set x 0
  set y 0
  foreach inst $near {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set x [expr {$x / [llength $near]}]
  set y [expr {$y / [llength $near]}]
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_${kind}_\\d+\$" [$inst getName]] || [lsearch -exact $::spares_taken $inst] >= 0
        || ![is_free $inst]} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind"
  }
  lappend ::spares_taken $best
  puts [format "eco: spare %s (%s) taken, %.1f um from its cells" [$best getName] [[$best getMaster] getName] \
    [ord::dbu_to_microns $best_distance]]
  return $best
}

# staging register of TRACK_ENABLE
# Its flops held the inverted bit so as to reset to ones. They now take pwdata from the net of the inverter that
# other staging registers share, or, where that net is at the fanout limit, through a spare inverter from that
# inverter's output, since every other copy of pwdata lies hundreds of microns away. Another spare inverter gives
# the read multiplexer the inverted bit it was built for. The committed copy takes Q as before, and the scan
# chain keeps its path.
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [cell "u_regs/track_enable_q\\\[$bit\\\]\$_DFF_PN1_"]
  set q_net [net_of $flop Q]
  set d_net [net_of $flop D]
  set inverter [driver_of $d_net]
  expect_master $inverter sg13g2_inv_*
  set read_pins {}
  foreach load [loads_of $q_net] {
    set name [[$load getMTerm] getName]
    set owner [[$load getInst] getName]
    if {$name eq "SCD" || ($name eq "D" && [string match "u_regs/cfg_data_data*" $owner])} {
      continue
    }
    lappend read_pins $load
  }
  if {[llength $read_pins] != 1} {
    error "eco: track_enable_q\[$bit\] has [llength $read_pins] read loads"
  }
  set read_pin [lindex $read_pins 0]
  set data [net_of $inverter A]
  if {[sinks $data] < 8} {
    connect [pin $flop D] $data
  } else {
    set spare [take_spare inv [list $flop $inverter]]
    set restored [new_net "eco_r1_1_pwdata_$bit"]
    connect [pin $spare A] $d_net
    connect [pin $spare Y] $restored
    connect [pin $flop D] $restored
  }
  set spare [take_spare inv [list $flop [$read_pin getInst]]]
  set inverted [new_net "eco_r1_1_track_enable_n_$bit"]
  connect [pin $spare A] $q_net
  connect [pin $spare Y] $inverted
  connect $read_pin $inverted
}

# committed copy
# It takes the staging flops' Q and drives the ck_data copy through two inverters, so it changes with them and
# needs no rewiring.
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [cell "u_regs/cfg_data_data\\\[$bit\\\]\$_DFF_PN1_"]
  if {[driver_of [net_of $flop D]] ne [cell "u_regs/track_enable_q\\\[$bit\\\]\$_DFF_PN1_"]} {
    error "eco: cfg_data_data\[$bit\] does not take the staging flop"
  }
}

# ck_data copy
# Its output inverter now gives the inverted bit on the long wire to the track, and a spare inverter beside
# the track's gate restores it.
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [cell "u_cfg_data/shadow\\\[$bit\\\]\$_DFF_PN1_"]
  set inverter ""
  foreach load [loads_of [net_of $flop Q]] {
    if {[string match sg13g2_inv_* [[[$load getInst] getMaster] getName]]} {
      set inverter [$load getInst]
    }
  }
  if {$inverter eq ""} {
    error "eco: shadow\[$bit\] has no output inverter"
  }
  set wire [net_of $inverter Y]
  set gates [loads_of $wire]
  set spare [take_spare inv [lmap load $gates {$load getInst}]]
  set restored [new_net "eco_r1_1_enable_$bit"]
  connect [pin $spare A] $wire
  connect [pin $spare Y] $restored
  foreach load $gates {
    connect $load $restored
  }
}

# ID
# Reading ID (global page, word 0) now gives bit 0 low and bit 1 high. The page decode (paddr[11:8] and
# paddr[1:0] zero), the word decode (paddr[7:2] zero) and the buffered pwrite exist as nets, and six spares
# add the term to the two prdata flops' D.
set bit0 [cell "u_regs/prdata\\\[0\\\]\$_DFF_PN0_"]
set bit1 [cell "u_regs/prdata\\\[1\\\]\$_DFF_PN0_"]
set page [roomy_copy [signal_net u_regs/_1226_] $bit0]
set word [roomy_copy [signal_net u_regs/_1332_] $bit0]
set write [roomy_copy [signal_net net1289] $bit1]
set read0 [net_of $bit0 D]
set read1 [net_of $bit1 D]
set near [list $bit0 $bit1 [driver_of $page] [driver_of $word] [driver_of $read0] [driver_of $read1]]

# not_id = !(page & word)
set decode [take_spare nand2 $near]
set not_id [new_net eco_r1_1_not_id]
connect [pin $decode A] $page
connect [pin $decode B] $word
connect [pin $decode Y] $not_id

# bit 0 = read0 & not_id
set gate0 [take_spare nand2 $near]
set inverted0 [new_net eco_r1_1_prdata0_n]
connect [pin $gate0 A] $read0
connect [pin $gate0 B] $not_id
connect [pin $gate0 Y] $inverted0
set output0 [take_spare inv $near]
set next0 [new_net eco_r1_1_prdata0]
connect [pin $output0 A] $inverted0
connect [pin $output0 Y] $next0
connect [pin $bit0 D] $next0

# bit 1 = read1 | (!not_id & !pwrite)
set gate_read [take_spare nor2 $near]
set id_read [new_net eco_r1_1_id_read]
connect [pin $gate_read A] $not_id
connect [pin $gate_read B] $write
connect [pin $gate_read Y] $id_read
set gate1 [take_spare nor2 $near]
set inverted1 [new_net eco_r1_1_prdata1_n]
connect [pin $gate1 A] $read1
connect [pin $gate1 B] $id_read
connect [pin $gate1 Y] $inverted1
set output1 [take_spare inv $near]
set next1 [new_net eco_r1_1_prdata1]
connect [pin $output1 A] $inverted1
connect [pin $output1 Y] $next1
connect [pin $bit1 D] $next1

puts "eco: [llength $::spares_taken] spares taken: [lmap inst $::spares_taken {$inst getName}]"

# nothing placed may differ from release 1.0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $released $name] || [dict get $released $name] ne $now} {
    puts "eco: cell $name differs from release 1.0"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $released]} {
  error "eco: $changed cells changed, [llength [$block getInsts]] cells for [dict size $released]"
}

# route the touched nets again
set rerouted 0
dict for {name net} $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $::touched] nets to route ($rerouted had wires)"
global_route -end_incremental -allow_congestion -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

# No diode may be added, so an antenna miss stops the stage.
if {[check_antennas -report_file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas.log]} {
  error "eco: antenna violations, see $::env(RUN_LOG_NAME_STEM)_antennas.log"
}

set output [file rootname $::env(ECO_OUTPUT)]
write_db $::env(RESULTS_DIR)/$output.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/$output.def
write_verilog $::env(RESULTS_DIR)/$output.v -remove_cells [find_physical_only_masters]
