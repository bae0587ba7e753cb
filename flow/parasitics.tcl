source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets route on Metal4 and Metal5 (see flow/post_cts.tcl), at a quarter of the platform's clock wire
# resistance.
set_wire_rc -clock -layers {Metal4 Metal5}
