# cells and wires in the channel, the SRAM diodes selected
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {g_track\\?\[(\d+)\\?\]} [$inst getName] -> track]} {
    dict set srams $track $inst
  }
}
if {![dict exists $srams 6] || ![dict exists $srams 7]} {
  error "image: SRAMs of tracks 6 and 7 not found"
}
set lower [dict get $srams 6]
set upper [dict get $srams 7]
set dbu [$block getDbUnitsPerMicron]
set x1 [expr {double([[$lower getBBox] xMin]) / $dbu - 5}]
set x2 [expr {double([[$lower getBBox] xMax]) / $dbu + 5}]
set y1 [expr {double([[$lower getBBox] yMax]) / $dbu - 5}]
set y2 [expr {double([[$upper getBBox] yMin]) / $dbu + 5}]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Layers/Metal5" visible false
gui::set_display_controls "Shape Types/*" visible false
select -type Inst -name sram_diode_* -highlight 0
save_image -area [list $x1 $y1 $x2 $y2] -resolution 0.25 $::env(IMAGE_FILE)
