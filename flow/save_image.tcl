read_db $::env(IMAGE_DB)
gui::show "source flow/image_view.tcl" false
