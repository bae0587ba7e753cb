set step $::env(ECO_STEP)

# stream the DEF as the flow streams 6_final.gds, with its layer file, cell views and merge script
if {$step eq "stream"} {
  exec $::env(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$::env(DESIGN_NAME) \
    -rd in_def=$::env(RESULTS_DIR)/$::env(ECO_INPUT) -rd in_files=$::env(GDS_FILES) -rd seal_file= \
    -rd out_file=$::env(RESULTS_DIR)/$::env(ECO_OUTPUT) -rd tech_file=$::env(OBJECTS_DIR)/klayout.lyt \
    -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
  exit
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set mode $::env(ECO_MODE)
set stem [file rootname $::env(ECO_INPUT)]

# a pin by the name the reports print, with the brackets of the instance name escaped
proc find_named_pin {name} {
  set slash [string last / $name]
  set cell [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  return [sta::find_pin $cell/[string range $name [expr {$slash + 1}] end]]
}

# centre of a pin in microns
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# sinks on the driver's net, antenna diodes aside
proc sink_count {iterm} {
  set count 0
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

# worst slack and electrical misses of the session's mode at each corner
# Antenna diodes count as fanout in the timer, not at sign-off, so drivers over the limit only by their diodes
# are set apart.
proc report_figures {label} {
  array unset ::misses
  set ::diode_fanout {}
  foreach corner $::env(CORNERS) {
    set line [format "eco: %-9s %-5s %-4s" $label $::mode $corner]
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
      set worst [get_property [lindex $paths 0] slack]
      set missing [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
      append line [format "  %s %8.3f ns (%d ends)" $check $worst $missing]
    }
    set file $::env(REPORTS_DIR)/eco_${label}_${::mode}_$corner.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $file
    foreach check {slew capacitance fanout} {
      set ::misses($corner,$check) {}
    }
    set check ""
    set stream [open $file]
    while {[gets $stream text] >= 0} {
      if {[regexp {^max (slew|capacitance|fanout)$} $text -> check]} {
        continue
      }
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s.*\(VIOLATED\)$} $text -> name limit value]} {
        continue
      }
      if {$check eq "fanout"} {
        set iterm [sta::sta_to_db_pin [find_named_pin $name]]
        if {$iterm ne "NULL" && [sink_count $iterm] <= $limit} {
          lappend ::diode_fanout $iterm
          continue
        }
      }
      lappend ::misses($corner,$check) [list $name $limit $value]
    }
    close $stream
    foreach check {slew capacitance fanout} {
      append line "  $check [llength $::misses($corner,$check)]"
    }
    puts $line
  }
}

# parasitics
# Sign-off extracts with the platform's rules and its own via resistances, and times the slow corner with 12%
# more wire capacitance, the fast one with 12% less. Extraction also drops the router's patches from the
# database in memory, so only the report step extracts, and it never writes the database.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
if {$step eq "report"} {
  dict for {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # the typical corner's file is for the reports after the ECO
  foreach corner [dict keys $capacitance_scale] {
    set scale [dict get $capacitance_scale $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
}

# constraints of the mode, as sign-off reads them
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

if {$step eq "report"} {
  report_figures $stem
  exit
}
report_figures $stem

# placement and connections as routed, fillers out
remove_fillers
set block [ord::get_db_block]
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set routed_pins {}
foreach net [$block getNets] {
  dict set routed_pins [$net getName] [llength [$net getITerms]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# clock buffers over the fanout limit
# The repairs leave clock nets alone. Such a buffer gets twins on its own input net, and its sinks are shared
# out along the longer side of their spread, so that every branch keeps the same depth.
set split {}
if {$mode eq "func"} {
  foreach miss $::misses([lindex $::env(CORNERS) 0],fanout) {
    lassign $miss name limit
    set pin [find_named_pin $name]
    if {![sta::is_clock $pin]} {
      continue
    }
    set output [sta::sta_to_db_pin $pin]
    set driver [$output getInst]
    set net [$output getNet]
    set input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    lappend split [get_nets -of_objects $pin] [get_nets -of_objects $input]
    set sinks {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend sinks [list {*}[[[sta::sta_to_db_pin $load] getInst] getLocation] $load]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set i 1} {$i < $groups} {incr i} {
      set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_twin$i]
      set twin_net [odb::dbNet_create $block [$net getName]_twin$i]
      $twin_net setSigType [$net getSigType]
      if {[$net getNonDefaultRule] ne "NULL"} {
        $twin_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$twin findITerm [get_property $input lib_pin_name]] connect [[sta::sta_to_db_pin $input] getNet]
      [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
      set group [lrange $sinks [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
      set x 0
      set y 0
      foreach sink $group {
        lassign $sink sink_x sink_y load
        set iterm [sta::sta_to_db_pin $load]
        $iterm disconnect
        $iterm connect $twin_net
        incr x $sink_x
        incr y $sink_y
      }
      $twin setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $twin setPlacementStatus PLACED
      lappend split [get_nets -of_objects [lindex $group 0 2]]
      puts "eco: $name shares [llength $group] of [llength $sinks] sinks with [$twin getName]"
    }
  }
}

# estimated wires for what the repairs change
# The estimate comes first and the extracted wires over it, so that a net the resizer changes is estimated again
# from the placement while every other net keeps its extracted wire. The nets split above are estimated now.
estimate_parasitics -placement
suppress_message STA 1651
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
}
unsuppress_message STA 1651
foreach net $split {
  est::estimate_parasitic_net $net
}

if {$mode eq "func"} {
  # slew and capacitance misses on routed wires
  # The resizer sizes a repair by its own wire estimate, which puts these nets under the limits. A pin that
  # drives the long wire gets a buffer beside it, and a load at the far end one in front of it.
  set drivers {}
  set loads {}
  foreach corner $::env(CORNERS) {
    foreach miss [concat $::misses($corner,slew) $::misses($corner,capacitance)] {
      set pin [find_named_pin [lindex $miss 0]]
      if {[sta::sta_to_db_pin $pin] eq "NULL"} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name $pin] $pin
      } else {
        dict set loads [get_full_name $pin] $pin
      }
    }
  }
  set kept {}
  set buffers {}
  dict for {name pin} $loads {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {[dict exists $drivers [get_full_name $driver]]} {
        dict unset loads $name
      }
    }
  }
  dict for {name pin} $drivers {
    lappend buffers [insert_buffer -buffer_cell $::env(ECO_BUFFER) -net [get_nets -of_objects $pin] \
      -location [pin_location [sta::sta_to_db_pin $pin]] -buffer_name eco_buffer -net_name eco_net]
  }
  dict for {name pin} $loads {
    lappend buffers [insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $pin \
      -location [pin_location [sta::sta_to_db_pin $pin]] -buffer_name eco_buffer -net_name eco_net]
  }
  puts "eco: [llength $buffers] buffers on [dict size $drivers] driving and [dict size $loads] driven pins"

  # nets over the fanout limit only by their diodes stay as routed
  foreach iterm $::diode_fanout {
    set net [$iterm getNet]
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  foreach net $kept {
    $net setDoNotTouch 0
  }

  # setup, only where a path misses
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
  if {[get_property [lindex $paths 0] slack] < 0} {
    repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -verbose
  }
}

# hold
# A call can give up on an endpoint it can't mend within its passes (RSZ-0064). Once the other endpoints are
# legal a second call gets through, so the repair runs again while misses remain.
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
  if {[get_property [lindex $paths 0] slack] >= $::env(ECO_HOLD_MARGIN)} {
    break
  }
}
report_figures repaired

# legalize new and resized cells, every other cell stays put
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement $::env(ECO_DISPLACEMENT)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again: pins added, removed or moved
set added 0
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed_cells $name]} {
    incr added
  } elseif {[dict get $routed_cells $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $routed_pins $name]
      || [dict get $routed_pins $name] != [llength [$net getITerms]])} {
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
puts "eco: $added cells added, $changed moved or resized, [dict size $touched] nets to route ($rerouted had wires)"

# The global router doesn't count the routed wires, so its overflow on a few edges is left to the detailed
# router, which does.
global_route -end_incremental -allow_congestion -verbose

# detailed route and antennas, as the flow runs them, once anything is left to route
if {![design_is_routed]} {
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
