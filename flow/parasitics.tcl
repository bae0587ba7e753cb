source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off extracts with 20 ohm vias and 22 ohm contacts, and times the slow corner with 12% more wire
# capacitance and the fast one with 12% less. The estimates follow it at each corner, so that the repairs see
# the wires that sign-off will see. A one-corner session takes its corner from REPORT_CORNER.
set wire_scale {slow 1.12 fast 0.88}
set via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
set cap_unit [expr {[sta::capacitance_ui_sta 1.0] / [sta::distance_ui_sta 1.0]}]
set res_unit [expr {[sta::resistance_ui_sta 1.0] / [sta::distance_ui_sta 1.0]}]
foreach scene [sta::scenes] {
  set corner $scene
  if {$scene eq "default" && [info exists ::env(REPORT_CORNER)]} {
    set corner $::env(REPORT_CORNER)
  }
  if {![dict exists $wire_scale $corner]} {
    continue
  }
  set scale [dict get $wire_scale $corner]

  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set layer [$tech findLayer $name]
    est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
      [expr {$scale * [est::layer_capacitance $layer $scene]}]
  }
  dict for {name ohms} $via_ohms {
    set_layer_rc -via $name -resistance [expr {$ohms / [sta::resistance_ui_sta 1.0]}] -corner $scene
  }
  set_wire_rc -signal -corner $scene -resistance [expr {[est::wire_signal_resistance $scene] / $res_unit}] \
    -capacitance [expr {$scale * [est::wire_signal_capacitance $scene] / $cap_unit}]

  # Clock nets route on Metal4 and Metal5 (see flow/post_cts.tcl).
  set_wire_rc -clock -layers {Metal4 Metal5} -corner $scene
}
