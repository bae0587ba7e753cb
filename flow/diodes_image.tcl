# The channel between the SRAMs of tracks 6 and 7, with the antenna diodes of flow/antenna_diodes.tcl selected:
# IMAGE_DB=... IMAGE_FILE=... QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/diodes_image.tcl
read_db $::env(IMAGE_DB)
gui::show "source flow/diodes_view.tcl" false
