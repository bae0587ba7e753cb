# Antenna diodes at the SRAMs, on a routed database, in two steps (DIODE_STEP).
#
# place: a diode beside each SRAM input pin, beside each cell input that an SRAM output drives and beside each
# input named in DIODE_PINS, unless a diode or the tie cell of a constant input already lies beside it; then the
# nets that gained a diode are routed again, with DIODE_LOW_LAYERS the guides of those into SRAM inputs on Metal3
# and below. Every other cell keeps its master, place and orientation.
#
# slew: on the extraction of the place step's result (the ECO report step writes it), a buffer in front of each
# load pin over its slew or capacitance limit, which takes that pin's diodes with it onto the short new net, and
# one beside each driving pin over its limit. Only the new buffers are legalized and only their nets are routed
# again. With no miss the database is written out unchanged.
#
# The SRAM's own wire behind each input pin takes up to 41% of the kit's ratio of 200 (ANTENNAMAXAREACAR of
# up to 82.4 on Metal2 in its LEF), and the router's check does not count that wire. A driver protects a gate only
# from the metal layer that joins them, so a net that climbs above the pin's layer leaves the SRAM's side of the
# net unprotected on the lower layers. A diode beside the pin joins it on the lowest layers. The loads of the SRAM
# outputs get theirs for the same reason: the SRAM's driver joins them only through the routed net.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(DIODE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {[info exists ::env(DIODE_STEP)] ? $::env(DIODE_STEP) : "place"}]
if {$step ni {place slew}} {
  error "diodes: unknown step $step"
}

set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
if {$diode_master eq "NULL" || [$diode_master getType] ne "CORE_ANTENNACELL"} {
  error "diodes: no antenna cell $::env(DIODE_CELL)"
}
set diode_pin ""
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set tie_cells [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]

# A pin already counts as served by a diode on its net whose centre lies within this distance of the pin's.
set reach [expr {round($::env(DIODE_REACH) * $dbu)}]
# the keep-out round each SRAM (flow/macros.tcl)
set halo [expr {round(2.0 * $dbu)}]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_diode {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# A diffusion on the net beside the pin serves it: an antenna cell's, or that of the tie cell that drives a
# constant input.
proc is_tie {iterm} {
  return [expr {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_cells}]
}

proc distance {a b} {
  lassign [centre [$a getBBox]] x y
  lassign [centre [$b getBBox]] dx dy
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}

# With own set, the stage's own diodes (sram_diode_*) on the net serve within twice the reach, as far as the
# place step lets one lie from its pin.
proc served {iterm {own 0}} {
  foreach other [[$iterm getNet] getITerms] {
    set diode [is_diode $other]
    if {($diode || [is_tie $other]) && [distance $iterm $other] <= $::reach} {
      return 1
    }
    if {$own && $diode && [string match sram_diode_* [[$other getInst] getName]]
        && [distance $iterm $other] <= 2 * $::reach} {
      return 1
    }
  }
  return 0
}

proc routed_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}}]
}

# the pins to serve: SRAM inputs, the cell inputs on the nets of SRAM outputs, and the inputs named in DIODE_PINS
proc collect_pins {} {
  set ::macro_pins {}
  set ::load_pins {}
  set macros 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![routed_net $net]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend ::macro_pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![is_diode $load] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
            lappend ::load_pins $load
          }
        }
      }
    }
  }
  if {$macros != 8 || [llength $::macro_pins] == 0 || [llength $::load_pins] == 0} {
    error "diodes: $macros SRAMs, [llength $::macro_pins] SRAM inputs, [llength $::load_pins] loads of SRAM outputs"
  }
  set ::named_pins {}
  if {[info exists ::env(DIODE_PINS)]} {
    foreach name $::env(DIODE_PINS) {
      set slash [string last / $name]
      set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL" || ![$iterm isInputSignal] || ![routed_net [$iterm getNet]]} {
        error "diodes: $name in DIODE_PINS is no routed input pin"
      }
      lappend ::named_pins $iterm
    }
  }
}

# cells and pin counts as routed, to find what a step changed
proc snapshot {} {
  set ::routed_cells {}
  foreach inst [$::block getInsts] {
    dict set ::routed_cells [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set ::routed_pins {}
  foreach net [$::block getNets] {
    dict set ::routed_pins [$net getName] [llength [$net getITerms]]
  }
}

# Only the step's own cells are legalized: a cell that finds no room within the displacement tries again within
# twice and four times it, and nothing that was routed may move or change.
proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::routed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set placed 0
  foreach factor {1 2 4} {
    set displacement [lmap value $::env(DIODE_DISPLACEMENT) {expr {$value * $factor}}]
    if {![catch {detailed_placement -max_displacement $displacement} message]} {
      set placed 1
      break
    }
    puts "diodes: no room within $displacement: $message"
  }
  if {!$placed} {
    error "diodes: placement failed"
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set changed 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::routed_cells $name]} {
      continue
    }
    if {[dict get $::routed_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]]} {
      puts "diodes: cell $name moved or changed"
      incr changed
    }
  }
  if {$changed} {
    error "diodes: $changed routed cells changed"
  }
}

# The nets that gained or lost a pin lose their wires and are routed again globally. The SRAM's own Metal2 and
# Metal3 behind an input pin can take more than the ratio on their own, so a diode helps only if Metal3 or a
# lower layer joins it to the pin. With DIODE_LOW_LAYERS (pairs such as Metal4:Metal2) the guides of the rerouted
# nets into SRAM inputs move from each upper layer to the lower one of the same direction, so that the detailed
# router joins their pins, diodes and drivers on the lower layers. The router may still leave a guide in places.
proc route_touched {} {
  set touched {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::routed_pins $name]
        || [dict get $::routed_pins $name] != [llength [$net getITerms]])} {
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
  puts "diodes: [dict size $touched] nets to route ($rerouted had wires)"
  global_route -end_incremental -allow_congestion -verbose

  if {![info exists ::env(DIODE_LOW_LAYERS)] || $::env(DIODE_LOW_LAYERS) eq ""} {
    return
  }
  set lowered 0
  set tech [ord::get_db_tech]
  set layer_map {}
  foreach pair $::env(DIODE_LOW_LAYERS) {
    lassign [split $pair :] upper lower
    dict set layer_map $upper [$tech findLayer $lower]
  }
  set sram_nets {}
  foreach iterm $::macro_pins {
    set net [$iterm getNet]
    if {[dict exists $touched [$net getName]]} {
      dict set sram_nets [$net getName] $net
    }
  }
  dict for {name net} $sram_nets {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set via [$guide getViaLayer]
      set via_name [expr {$via eq "NULL" ? "" : [$via getName]}]
      if {![dict exists $layer_map $layer] && ![dict exists $layer_map $via_name]} {
        continue
      }
      set new_layer [expr {[dict exists $layer_map $layer] ? [dict get $layer_map $layer] : [$guide getLayer]}]
      set new_via [expr {[dict exists $layer_map $via_name] ? [dict get $layer_map $via_name] : $via}]
      if {$new_via eq "NULL"} {
        set new_via $new_layer
      }
      odb::dbGuide_create $net $new_layer $new_via [$guide getBox] [$guide isCongested]
      odb::dbGuide_destroy $guide
      incr lowered
    }
  }
  puts "diodes: $lowered guides of [dict size $sram_nets] nets into SRAM inputs moved to lower layers"
}

# detailed route and antennas, as the flow runs them, then each of the pins given must still have a diode on its
# net within reach, whatever the antenna repair changed, and fill and supplies go back
proc finish {pins} {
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

  set unserved 0
  foreach iterm $pins {
    if {![served $iterm 1]} {
      puts "diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no diode within reach"
      incr unserved
    }
  }
  if {$unserved} {
    error "diodes: $unserved pins without a diode"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    error "diodes: unrouted nets remain"
  }
}

# The database and the DEF are written before any extraction, which would drop the router's patches.
proc write_outputs {} {
  set output [file rootname $::env(DIODE_OUTPUT)]
  write_db $::env(RESULTS_DIR)/$output.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/$output.def
  write_verilog $::env(RESULTS_DIR)/$output.v -remove_cells [find_physical_only_masters]
}

collect_pins

if {$step eq "place"} {
  remove_fillers
  snapshot
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # A diode for an SRAM pin starts in the row outside the keep-out, facing the pin; one for a cell input starts
  # on the cell. The detailed placer then legalizes the new diodes alone.
  set added {}
  set served_already 0
  set width [$diode_master getWidth]
  foreach iterm [concat $macro_pins $load_pins $named_pins] {
    if {[served $iterm]} {
      incr served_already
      continue
    }
    set inst [$iterm getInst]
    lassign [centre [$iterm getBBox]] x y
    set x [expr {$x - $width / 2}]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $halo - $row_height}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
    } else {
      set y [lindex [$inst getLocation] 1]
    }
    set diode [odb::dbInst_create $block $diode_master sram_diode_[llength $added]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $diode_pin] connect [$iterm getNet]
    lappend added [list $diode $iterm]
  }
  puts "diodes: [llength $macro_pins] SRAM inputs, [llength $load_pins] loads of SRAM outputs and\
    [llength $named_pins] named inputs; $served_already served already, [llength $added] diodes added"
  legalize

  # each diode where it serves its pin: one farther than the reach is listed, and one farther than twice the
  # reach stops the stage
  set far 0
  set too_far 0
  set longest 0
  foreach pair $added {
    lassign $pair diode iterm
    lassign [centre [$iterm getBBox]] x y
    lassign [centre [[$diode findITerm $diode_pin] getBBox]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    set longest [expr {max($longest, $distance)}]
    if {$distance > $reach} {
      puts "diodes: [$diode getName] lies [format %.2f [expr {double($distance) / $dbu}]] um from\
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr far
      if {$distance > 2 * $reach} {
        incr too_far
      }
    }
  }
  puts [format "diodes: farthest diode %.2f um from its pin, %d farther than %s um" \
    [expr {double($longest) / $dbu}] $far $::env(DIODE_REACH)]
  if {$too_far} {
    error "diodes: $too_far diodes farther than twice $::env(DIODE_REACH) um from their pins"
  }
  route_touched
  finish [concat $macro_pins $load_pins $named_pins]
  write_outputs
  exit
}

# slew: the misses of the extracted layout, as sign-off reads it in the functional mode
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $::env(DIODE_INPUT)]_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(DIODE_SDC)
set_propagated_clock [all_clocks]

# a pin by the name the reports print, with the brackets of the instance name escaped
proc find_named_pin {name} {
  set slash [string last / $name]
  set cell [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  return [sta::find_pin $cell/[string range $name [expr {$slash + 1}] end]]
}

set drivers {}
set loads {}
foreach corner $::env(CORNERS) {
  set file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_$corner.rpt
  report_check_types -max_slew -max_capacitance -violators -scenes $corner > $file
  set stream [open $file]
  while {[gets $stream text] >= 0} {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s.*\(VIOLATED\)$} $text -> name limit value]} {
      continue
    }
    set pin [find_named_pin $name]
    if {$pin eq "" || [sta::sta_to_db_pin $pin] eq "NULL"} {
      error "diodes: no pin $name of the report $file"
    }
    puts "diodes: $corner $name $value against $limit"
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name $pin] $pin
    } else {
      dict set loads [get_full_name $pin] $pin
    }
  }
  close $stream
}
# a load whose driver gets a buffer needs none of its own
dict for {name pin} $loads {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[dict exists $drivers [get_full_name $driver]]} {
      dict unset loads $name
    }
  }
}
if {[dict size $drivers] == 0 && [dict size $loads] == 0} {
  puts "diodes: no slew or capacitance miss, the database is written unchanged"
  write_outputs
  exit
}

proc pin_location {iterm} {
  lassign [centre [$iterm getBBox]] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

remove_fillers
snapshot
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set buffers 0
dict for {name pin} $drivers {
  insert_buffer -buffer_cell $::env(DIODE_BUFFER) -net [get_nets -of_objects $pin] \
    -location [pin_location [sta::sta_to_db_pin $pin]] -buffer_name diode_buffer -net_name diode_net
  incr buffers
}
# The buffer in front of a load takes the diodes beside that load with it.
dict for {name pin} $loads {
  set iterm [sta::sta_to_db_pin $pin]
  set moved [list $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {[is_diode $other] && [distance $iterm $other] <= 2 * $reach} {
      set diode_sta [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]]
      if {$diode_sta eq ""} {
        error "diodes: no timing pin for [[$other getInst] getName]"
      }
      lappend moved $diode_sta
    }
  }
  insert_buffer -buffer_cell $::env(DIODE_BUFFER) -load_pins $moved -location [pin_location $iterm] \
    -buffer_name diode_buffer -net_name diode_net
  puts "diodes: buffer in front of $name and [expr {[llength $moved] - 1}] diodes"
  incr buffers
}
puts "diodes: $buffers buffers on [dict size $drivers] driving and [dict size $loads] driven pins"
legalize
route_touched
# the pins to serve on the nets that the buffers changed
set pins {}
foreach iterm [concat $macro_pins $load_pins $named_pins] {
  set name [[$iterm getNet] getName]
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] != [llength [[$iterm getNet] getITerms]]} {
    lappend pins $iterm
  }
}
puts "diodes: [llength $pins] pins to serve on the changed nets"
finish $pins
write_outputs
