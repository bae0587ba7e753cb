export DESIGN_NAME = dtp
export DESIGN_NICKNAME = dtp
export PLATFORM = ihp-sg13g2

# run-to-run repeatability
export NUM_CORES = 8
export OR_SEED = 42

# sources
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/dtp_func.sdc

# SDC_FILE is gone once synthesis is over, so the clock tree step reads the SDC under this name
export FLOW_SDC = $(SDC_FILE)

# scan_en stays free in the flow (see the SDC)
export FLOW_SCAN_EN_FREE = 1

# sram views
export SRAM_NAME = RM_IHPSG13_2P_256x16_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# flops map to sg13g2_dfrbpq_1, whose scan twin is sg13g2_sdfrbpq_1 (the platform appends its own list)
export DONT_USE_CELLS = sg13g2_dfrbp_1

# floorplan
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = flow/scan_insert.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export PDN_TCL = flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl

# clock tree and repair
export LAYER_PARASITICS_FILE = flow/parasitics.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# On Metal4 and Metal5 a clock buffer drives 450 um. At 100 um every branch was nine to eleven buffers deep.
export CTS_BUF_DISTANCE = 450
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# The resizer's wire estimate put the SRAM address nets 12% under their routed slew (0.572 against 0.650 ns
# in r05, a delay cell driving 84 fF), so the repairs keep that much margin to the limits.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# routing and fill
export POST_GLOBAL_ROUTE_TCL = flow/post_grt.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
