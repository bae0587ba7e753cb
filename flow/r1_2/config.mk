# Revision 1.2: revision 1.1's function laid out again in a smaller outline. The release's configuration holds
# every setting that this one does not name below; its scan, clock tree, repair, spare and ECO scripts are reused
# unchanged.
include flow/config.mk

# run-to-run repeatability: seven threads, beside the release's eight in make signoff
export NUM_CORES = 7

# outline and floorplan (doc/spec.rst, "Revision 1.2 floorplan")
export R12_DIE_LIMIT_UM2 = 2200000
export R12_UTILIZATION_MIN = 0.59
export R12_UTILIZATION_MAX = 0.65
export R12_CHANNEL_UM = 56
export R12_GAP_UM = 4
export MACRO_PLACEMENT_TCL = flow/r1_2/macros.tcl

# placement
export PLACE_DENSITY = 0.66
