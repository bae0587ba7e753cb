source flow/capture_flops.tcl
source flow/scan_stitch.tcl
source flow/spares.tcl
