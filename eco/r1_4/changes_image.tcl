read_db $::env(IMAGE_DB)
gui::show "source eco/r1_4/changes_view.tcl" false
