# the die outline, the SRAMs and revision 1.4's new cells, selected
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Shape Types/*" visible false
foreach pattern {*eco_r1_4_* *u_servo/decided_q* *u_servo/lapped_q*} {
  select -type Inst -name $pattern -highlight 0
}
save_image -resolution 2.5 $::env(IMAGE_FILE)
