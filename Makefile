FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))

RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dtp/base
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/dtp/base
STAMPS := $(FLOW_WORK)/stamps
FLOORPLAN_AREA := $(FLOW_WORK)/floorplan_area.mk

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) VERILOG_FILES="$(RTL)"

.PHONY: synth floorplan place cts route final eco ci-place check-floorplan FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds
eco: $(RESULTS)/7_eco.gds

# stage inputs, by content
SYNTH_INPUTS := $(RTL) flow/config.mk constraints/dtp_func.sdc
FLOORPLAN_INPUTS := flow/die_area.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_insert.tcl flow/macros.tcl \
	flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS := flow/post_global_place.tcl flow/capture_flops.tcl flow/scan_stitch.tcl flow/spares.tcl
CTS_INPUTS := flow/parasitics.tcl flow/post_cts.tcl flow/clock_balance.tcl flow/mode_repair.tcl \
	constraints/dtp_shift.sdc

# A stage's stamp holds the checksums of its inputs and is rewritten only when they change.
define stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha256
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# die and core from the synthesized area (flow/die_area.tcl)
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha256
	$(ORFS) run RUN_SCRIPT=flow/die_area.tcl RUN_LOG_NAME_STEM=2_0_die_area FLOORPLAN_AREA=$(FLOORPLAN_AREA)
	$(ORFS) do-floorplan CORE_AREA="$$(sed -n 's/^CORE_AREA = //p' $(FLOORPLAN_AREA))" \
		DIE_AREA="$$(sed -n 's/^DIE_AREA = //p' $(FLOORPLAN_AREA))"

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha256
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The tree step repairs in func, then shift hold and func again each in a session of its own.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha256
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=flow/mode_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_hold REPAIR_MODE=shift \
		REPAIR_SDC=constraints/dtp_shift.sdc REPAIR_INPUT=4_1_cts.odb REPAIR_OUTPUT=4_2_shift_hold.odb
	$(ORFS) run RUN_SCRIPT=flow/mode_repair.tcl RUN_LOG_NAME_STEM=4_3_func REPAIR_MODE=func \
		REPAIR_SDC=constraints/dtp_func.sdc REPAIR_INPUT=4_2_shift_hold.odb REPAIR_OUTPUT=4_cts.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# CI: through global placement, then constraints, macros, supplies, floorplan and scan targets
ci-place: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func CI_DB=3_3_place_gp.odb CI_SDC=constraints/dtp_func.sdc
	$(ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift CI_DB=3_3_place_gp.odb CI_SDC=constraints/dtp_shift.sdc
	grep -H -E '(WARNING|ERROR) STA-.*(not found|no valid objects)' $(LOGS)/1_synth.log $(LOGS)/ci_func.log \
		$(LOGS)/ci_shift.log; \
		test $$? -eq 1
	$(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=3_3_place_gp.odb

check-floorplan: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=3_place.odb

# timing at the slow corner on a stage's database, both modes
timing-%: $(RESULTS)/%.odb
	$(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$*_func REPORT_DB=$*.odb REPORT_SDC=constraints/dtp_func.sdc
	$(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$*_shift REPORT_DB=$*.odb REPORT_SDC=constraints/dtp_shift.sdc

# Clock tree and reset timing on a stage's database, at each corner in both modes. A routed database needs
# REPORT_SPEF, where % stands for the corner (global route: $(RESULTS)/5_1_grt_%.spef).
.PHONY: clock-report reset-report sram-hold
REPORT_DB ?= 4_cts.odb
REPORT_CORNERS ?= slow fast
REPORT_SPEF ?=

# A revision's layout is reported from its own work folder, configuration and functional SDC.
REPORT_WORK ?= $(FLOW_WORK)
REPORT_CONFIG ?= flow/config.mk
REPORT_FUNC_SDC ?= constraints/dtp_func.sdc
REPORT_LOGS = $(REPORT_WORK)/logs/ihp-sg13g2/dtp/base
REPORT_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(REPORT_CONFIG) WORK_HOME=$(REPORT_WORK) VERILOG_FILES="$(RTL)"

report_modes = status=0; \
	for corner in $(or $(2),$(REPORT_CORNERS)); do for mode in func shift; do \
		sdc=$(REPORT_FUNC_SDC); [ $$mode = func ] || sdc=constraints/dtp_shift.sdc; \
		$(REPORT_ORFS) run RUN_SCRIPT=flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)_$${mode}_$${corner} REPORT_DB=$(REPORT_DB) \
			REPORT_CORNER=$$corner REPORT_SDC=$$sdc \
			REPORT_SPEF=$(subst %,$${corner},$(REPORT_SPEF)) || status=1; \
	done; done; \
	exit $$status

clock-report:
	@$(call report_modes,clock_report)

# Reset timing at three corners, summed up in one report from the six logs. The typical corner reads the SPEF
# that REPORT_SPEF names for typ.
RESET_CORNERS ?= slow typ fast
RESET_SUMMARY ?= build/reports/reset_report.txt
reset-report:
	@rm -f $(foreach corner,$(RESET_CORNERS),$(REPORT_LOGS)/reset_report_func_$(corner).log \
		$(REPORT_LOGS)/reset_report_shift_$(corner).log)
	@status=0; \
	($(call report_modes,reset_report,$(RESET_CORNERS))) || status=1; \
	python3 flow/reset_summary.py --logs $(REPORT_LOGS) --corners "$(RESET_CORNERS)" --output $(RESET_SUMMARY) \
		|| status=1; \
	exit $$status

# generated sources and vectors equal their generators' output
.PHONY: generated ci-function ci-early ci-1.1 ci
generated:
	python3 model/gen_coef.py --check
	rm -rf build/cases
	python3 model/gen_cases.py --output $(CURDIR)/build/cases
	diff -r -q tests/cases build/cases

ci-function: generated
	signoff run signoff/dtp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8

ci-early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/dtp.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early -j 8

# revision 1.1: the patched copy's bench
ci-1.1: r1_1-src
	signoff run signoff/dtp_r1_1.toml --only lock,design,bench --out build/signoff/ci_r1_1 -j 8

# the two placements side by side
.PHONY: ci-1.0-layout
ci-1.0-layout: ci-place ci-early

# the lock and design checks of the later revisions, and revision 1.4's bench; revision 1.2's placement is held
# by its DEF comparison in make signoff
.PHONY: ci-levels
ci-levels: r1_1-src r1_3-src r1_4-src
	signoff run signoff/dtp_r1_2.toml --only lock,design --out build/signoff/ci_r1_2 -j 8
	signoff run signoff/dtp_r1_3.toml --only lock,design --out build/signoff/ci_r1_3 -j 8
	signoff run signoff/dtp_r1_4.toml --only lock,design,bench --out build/signoff/ci_r1_4 -j 8

ci: ci-function ci-1.1 ci-levels antenna-cases
	$(MAKE) -j2 ci-1.0-layout ci-1.3

# project checks that sign-off does not make
.PHONY: scan-check x-check latency-check negative-checks
SCAN_ODB ?= $(RESULTS)/3_place.odb
SCAN_NETLIST ?= build/checks/scan/dtp_place.v
SCAN_CHAINS ?= $(FLOW_WORK)/reports/ihp-sg13g2/dtp/base/scan_chains.txt
XCHECK_NETLIST ?=
LATENCY_NETLIST ?=
CHECK_THREADS ?= 4

# The database is named by its absolute path, which no flow rule matches, so a stale database is never rebuilt
# from here.
build/checks/scan/dtp_place.v: $(abspath $(SCAN_ODB))
	mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -exit -no_init -no_splash tests/scan/write_netlist.tcl

scan-check: $(SCAN_NETLIST)
	python3 tests/scan/scan_check.py $(SCAN_NETLIST) $(SCAN_CHAINS) --work build/checks/scan --threads $(CHECK_THREADS)

x-check:
	python3 tests/xcheck/xcheck.py $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST)) --work build/checks/xcheck

latency-check:
	python3 tests/latency/latency_check.py $(if $(LATENCY_NETLIST),--netlist $(LATENCY_NETLIST)) \
		$(if $(LATENCY_PERIOD_PS),--period-ps $(LATENCY_PERIOD_PS)) \
		--work build/checks/latency --threads $(CHECK_THREADS)

# ECO on the routed block: the func repairs, then shift hold, each pass routed before the next extraction. Every
# session prints the worst slack and the electrical misses of its mode at each corner (eco: lines in its log).
# In shift the routed hold buffers came out up to 50 ps short of their estimate, and the 40 ns test clock leaves
# room for the wider margin there.
ECO_HOLD_MARGIN_func ?= 0.03
ECO_HOLD_MARGIN_shift ?= 0.08
ECO_DISPLACEMENT ?= 50 20
ECO_BUFFER ?= sg13g2_buf_4
eco_run = $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$(1) ECO_STEP=$(2) ECO_MODE=$(3) \
	ECO_SDC=constraints/dtp_$(3).sdc ECO_INPUT=$(4) ECO_OUTPUT=$(5) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(3)) \
	ECO_DISPLACEMENT="$(ECO_DISPLACEMENT)" ECO_BUFFER=$(ECO_BUFFER)

$(eval $(call stamp,eco,flow/eco.tcl constraints/dtp_func.sdc constraints/dtp_shift.sdc))

$(RESULTS)/7_1_func.odb: $(RESULTS)/6_final.gds $(STAMPS)/eco.sha256
	$(call eco_run,7_0_report_shift,report,shift,6_final.odb)
	$(call eco_run,7_0_report_func,report,func,6_final.odb)
	$(call eco_run,7_1_func,repair,func,6_final.odb,7_1_func.odb)

$(RESULTS)/7_2_shift.odb: $(RESULTS)/7_1_func.odb
	$(call eco_run,7_2_report_shift,report,shift,7_1_func.odb)
	$(call eco_run,7_2_shift,repair,shift,7_1_func.odb,7_2_shift.odb)

# Antenna diodes at the SRAMs' inputs and at the loads of their outputs (flow/antenna_diodes.tcl), the last change
# to the layout: the place step on the repaired database, its extraction, and the slew step, which buffers the
# pins that the rerouted nets left over their slew or capacitance limit. The global routing guides of the nets
# into SRAM inputs that gain a diode move to Metal3 and below (DIODE_LOW_LAYERS), so that a lower layer joins
# each such pin to its diode. DIODE_PINS_1.0 names the one cell input that the strict antenna check still found
# over the limit after the stage (200.5 on Metal3, runs/r23_antenna.rst).
DIODE_SETTINGS = DIODE_CELL=sg13g2_antennanp DIODE_REACH=25 DIODE_DISPLACEMENT="20 10" \
	DIODE_LOW_LAYERS="Metal4:Metal2 Metal5:Metal3" DIODE_SDC=constraints/dtp_func.sdc DIODE_BUFFER=$(ECO_BUFFER)
DIODE_PINS_1.0 = place15756/A
$(eval $(call stamp,diodes,flow/antenna_diodes.tcl))

$(RESULTS)/7_2_diodes.odb: $(RESULTS)/7_2_shift.odb $(STAMPS)/diodes.sha256
	$(ORFS) run RUN_SCRIPT=flow/antenna_diodes.tcl RUN_LOG_NAME_STEM=7_2_diodes DIODE_INPUT=7_2_shift.odb \
		DIODE_OUTPUT=7_2_diodes.odb $(DIODE_SETTINGS) DIODE_PINS="$(DIODE_PINS_1.0)"
	$(call eco_run,7_2_report_diodes,report,func,7_2_diodes.odb)

$(RESULTS)/7_eco.odb: $(RESULTS)/7_2_diodes.odb
	$(ORFS) run RUN_SCRIPT=flow/antenna_diodes.tcl RUN_LOG_NAME_STEM=7_2_slew DIODE_STEP=slew \
		DIODE_INPUT=7_2_diodes.odb DIODE_OUTPUT=7_eco.odb $(DIODE_SETTINGS) DIODE_PINS="$(DIODE_PINS_1.0)"
	$(call eco_run,7_3_report_func,report,func,7_eco.odb)
	$(call eco_run,7_3_report_shift,report,shift,7_eco.odb)
	@grep -h "^eco: [67]_[a-z0-9_]* " $(LOGS)/7_0_report_*.log $(LOGS)/7_2_report_diodes.log \
		$(LOGS)/7_3_report_*.log

$(RESULTS)/7_eco.gds: $(RESULTS)/7_eco.odb
	$(ORFS) do-klayout_tech do-klayout
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_4_stream ECO_STEP=stream ECO_INPUT=7_eco.def \
		ECO_OUTPUT=7_eco.gds

# hand-off views of each revision, in a folder each: GDS, LEF, Liberty for each corner, netlist, SPEF and the
# SDC of both modes
VIEWS := build/views
.PHONY: views views-1.0 views-1.1 views-1.2
views: views-1.0 views-1.1 views-1.2 views-1.3 views-1.4

# $(1) flow command, $(2) results, $(3) database stem, $(4) folder, $(5) functional SDC if not the release's
define write_views
	mkdir -p $(4)
	$(1) run RUN_SCRIPT=flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout VIEWS_DIR=$(CURDIR)/$(4) \
		VIEW_DB=$(3).odb
	$(1) run RUN_SCRIPT=$(if $(5),flow/r1_3/views.tcl,flow/views.tcl) RUN_LOG_NAME_STEM=views_slow \
		VIEWS_DIR=$(CURDIR)/$(4) VIEW_DB=$(3).odb VIEW_CORNER=slow_1p08V_125C VIEW_SRAM_CORNER=slow_1p08V_125C \
		VIEW_SDC=$(5)
	$(1) run RUN_SCRIPT=$(if $(5),flow/r1_3/views.tcl,flow/views.tcl) RUN_LOG_NAME_STEM=views_typ \
		VIEWS_DIR=$(CURDIR)/$(4) VIEW_DB=$(3).odb VIEW_CORNER=typ_1p20V_25C VIEW_SRAM_CORNER=typ_1p20V_25C \
		VIEW_SDC=$(5)
	$(1) run RUN_SCRIPT=$(if $(5),flow/r1_3/views.tcl,flow/views.tcl) RUN_LOG_NAME_STEM=views_fast \
		VIEWS_DIR=$(CURDIR)/$(4) VIEW_DB=$(3).odb VIEW_CORNER=fast_1p32V_m40C VIEW_SRAM_CORNER=fast_1p32V_m55C \
		VIEW_SDC=$(5)
	cp $(2)/$(3).gds $(4)/dtp.gds
	cp $(or $(5),constraints/dtp_func.sdc) constraints/dtp_shift.sdc $(4)/
endef

views-1.0: $(RESULTS)/7_eco.gds
	$(call write_views,$(ORFS),$(RESULTS),7_eco,$(VIEWS)/1.0)

# the whole sign-off of the routed block, then the project's own checks on the final layout
FINAL_NETLIST := build/checks/dtp_final.v
.PHONY: signoff own-checks
$(FINAL_NETLIST): $(RESULTS)/7_eco.gds
	mkdir -p $(@D)
	SCAN_ODB=$(abspath $(RESULTS))/7_eco.odb SCAN_NETLIST=$@ openroad -exit -no_init -no_splash tests/scan/write_netlist.tcl

# the restart run from three seeds, the reset and crossing runs on the final netlist
.PHONY: bench-netlist
bench-netlist: $(FINAL_NETLIST)
	python3 tests/bench/bench_netlist.py $(FINAL_NETLIST) +test=restart+seed=1 +test=restart+seed=2 \
		+test=restart+seed=3 +test=resets+seed=1 +test=crossings+seed=1 --work build/checks/bench \
		--threads $(CHECK_THREADS)

own-checks: $(FINAL_NETLIST)
	status=0; \
	$(MAKE) bench-netlist || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) x-check XCHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) latency-check LATENCY_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) clock-report REPORT_DB=7_eco.odb REPORT_SPEF=$(abspath $(RESULTS))/7_eco_%.spef || status=1; \
	$(MAKE) reset-report REPORT_DB=7_eco.odb REPORT_SPEF=$(abspath $(RESULTS))/7_eco_%.spef || status=1; \
	$(MAKE) sram-hold REPORT_DB=7_eco.odb REPORT_SPEF=$(abspath $(RESULTS))/7_eco_%.spef || status=1; \
	$(MAKE) antenna-1.0 || status=1; \
	exit $$status

# --record appends the figures to runs/signoff.csv. The three layouts are built and signed off side by side:
# release 1.0's flow on eight threads, then the 1.1 ECO on its database, beside revision 1.2's flow on seven;
# revision 1.3's flow on seven follows release 1.0's layout, so that no more than fifteen threads run the flows.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 6
.PHONY: signoff-1.0 signoff-1.1
# Revision 1.3's final DEF must equal the release run's (r20, again in r21), and revision 1.4's that of r22. Their
# comparisons stand here rather than in the revisions' rules, whose checksums are inputs of their ECO stages.
signoff:
	status=0; \
	$(MAKE) -k -j4 R13_AFTER=$(RESULTS)/7_eco.gds signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 || status=1; \
	$(MAKE) def-check DEF_CHECK=8_eco.def DEF_SUMS=runs/r20_def.sha256 || status=1; \
	$(MAKE) signoff-1.4 || status=1; \
	$(MAKE) def-check DEF_CHECK=8_r1_4.def DEF_SUMS=runs/r22_def.sha256 || status=1; \
	exit $$status

# Each sign-off run holds about 9 GB, and three at once ran the machine out of memory, so revision 1.1's waits
# for release 1.0's. A run's exit status is kept in a file, and the checks that follow run either way.
SIGNOFF_STATUS := build/signoff/status

$(SIGNOFF_STATUS)/dtp: $(RESULTS)/7_eco.gds views-1.0 FORCE
	mkdir -p $(@D)
	status=0; \
	$(MAKE) def-check DEF_CHECK=7_eco.def || status=1; \
	signoff run signoff/dtp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	echo $$status > $@

signoff-1.0: $(SIGNOFF_STATUS)/dtp
	status=$$(cat $<); \
	$(MAKE) worst-paths-1.0 || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Releases 1.0 and 1.1 are rebuilt byte for byte: their final DEF must equal the release run's (r10).
DEF_SUMS ?= runs/r24_def.sha256
.PHONY: def-check
def-check:
	grep -F '/$(DEF_CHECK)' $(DEF_SUMS) | sha256sum --check --strict -

# func only: in shift the SRAMs are disabled and their inputs untimed
sram-hold:
	@status=0; \
	for corner in $(REPORT_CORNERS); do \
		$(REPORT_ORFS) run RUN_SCRIPT=flow/sram_hold.tcl RUN_LOG_NAME_STEM=sram_hold_$${corner} REPORT_DB=$(REPORT_DB) \
			REPORT_CORNER=$$corner REPORT_SDC=$(REPORT_FUNC_SDC) \
			REPORT_SPEF=$(subst %,$${corner},$(REPORT_SPEF)) || status=1; \
	done; \
	exit $$status

# Worst path of every path group, setup at slow and hold at fast in both modes, on sign-off's extraction. Sign-off's
# own reports keep five paths a group. $(1) flow command, $(2) logs, $(3) results, $(4) database stem,
# $(5) sign-off folder, $(6) summary, $(7) functional SDC if not the release's
SIGNOFF_DIR ?= build/signoff
WORST_PATHS_STEM ?= worst_paths
WORST_PATHS_REPORTS ?= build/reports
define worst_paths
	@rm -f $(2)/$(WORST_PATHS_STEM)_*.log
	@status=0; \
	for mode in func shift; do for parasitics in slow_1p08V_125C fast_1p32V_m40C; do \
		corner=$${parasitics%%_*}; \
		sdc=$(or $(7),constraints/dtp_func.sdc); [ $$mode = func ] || sdc=constraints/dtp_shift.sdc; \
		$(1) run RUN_SCRIPT=flow/worst_paths.tcl RUN_LOG_NAME_STEM=$(WORST_PATHS_STEM)_$${mode}_$$corner \
			REPORT_DB=$(abspath $(3))/$(4).odb REPORT_SDC=$$sdc REPORT_CORNER=$$corner \
			REPORT_SPEF=$(abspath $(5))/parasitics/$$parasitics.spef || status=1; \
	done; done; \
	python3 flow/worst_paths.py --logs $(2) --stem $(WORST_PATHS_STEM) --output $(6) || status=1; \
	exit $$status
endef

.PHONY: worst-paths worst-paths-1.0 worst-paths-1.1 worst-paths-1.2 worst-paths-1.3
worst-paths: worst-paths-1.0 worst-paths-1.1 worst-paths-1.2 worst-paths-1.3 worst-paths-1.4

worst-paths-1.0:
	$(call worst_paths,$(ORFS),$(LOGS),$(RESULTS),7_eco,$(SIGNOFF_DIR)/dtp,$(WORST_PATHS_REPORTS)/r1_0/worst_paths.txt)

worst-paths-1.1:
	$(call worst_paths,$(R11_ORFS),$(R11_LOGS),$(R11_RESULTS),8_r1_1,$(SIGNOFF_DIR)/dtp_r1_1,$(WORST_PATHS_REPORTS)/r1_1/worst_paths.txt)

worst-paths-1.2:
	$(call worst_paths,$(R12_ORFS),$(R12_LOGS),$(R12_RESULTS),8_eco,$(SIGNOFF_DIR)/dtp_r1_2,$(WORST_PATHS_REPORTS)/r1_2/worst_paths.txt)

include eco/r1_1/rules.mk
include flow/r1_2/rules.mk
include flow/r1_3/rules.mk
include eco/r1_4/rules.mk

# the picture of revision 1.4's new cells in the die, for the README; it stands here since eco/r1_4/rules.mk is
# an input of revision 1.4's ECO stage
doc/images/dtp_r1_4_changes.png: $(R14_RESULTS)/8_r1_4.odb eco/r1_4/changes_image.tcl eco/r1_4/changes_view.tcl
	mkdir -p build/images
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=$(CURDIR)/build/images/dtp_r1_4_changes.png \
		openroad -no_splash -exit eco/r1_4/changes_image.tcl
	magick build/images/dtp_r1_4_changes.png -colors 16 PNG8:$@

# the antenna diodes in the channel of tracks 6 and 7 of release 1.0, for the README
doc/images/dtp_diodes.png: $(RESULTS)/7_eco.odb flow/diodes_image.tcl flow/diodes_view.tcl
	mkdir -p build/images
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=$(CURDIR)/build/images/dtp_diodes.png \
		openroad -no_splash -exit flow/diodes_image.tcl
	magick build/images/dtp_diodes.png -colors 16 PNG8:$@

# each of the project's checks on a bad input, by hand (about 50 minutes)
negative-checks:
	tests/negative/run.sh

# Strict antenna check of each layout's GDS, with the SRAMs' own metal and gates (tests/antenna/strict_antenna.py,
# about half an hour each), and the check's own cases: small layouts written at run time, two of which must fail.
ANTENNA_THREADS ?= 4
ANTENNA_WORK := build/checks/antenna
antenna_check = python3 tests/antenna/strict_antenna.py $(1) --work $(ANTENNA_WORK)/$(2) --threads $(ANTENNA_THREADS)
.PHONY: antenna-cases antenna-1.0 antenna-1.1 antenna-1.2

antenna-1.0: $(RESULTS)/7_eco.gds
	$(call antenna_check,$<,1.0)

antenna-1.1: $(R11_RESULTS)/8_r1_1.gds
	$(call antenna_check,$<,1.1)

antenna-1.2: $(R12_RESULTS)/8_eco.gds
	$(call antenna_check,$<,1.2)

antenna-cases:
	@mkdir -p $(ANTENNA_WORK)/cases
	@status=0; \
	for pair in plate:1 high_diode:1 low_diode:0; do \
		case=$${pair%%:*}; expected=$${pair##*:}; \
		python3 tests/antenna/make_case.py $$case $(ANTENNA_WORK)/cases/$$case.gds || exit 2; \
		python3 tests/antenna/strict_antenna.py $(ANTENNA_WORK)/cases/$$case.gds --work $(ANTENNA_WORK)/cases/$$case \
			--threads 1 > $(ANTENNA_WORK)/cases/$$case.log 2>&1; \
		result=$$?; \
		if [ $$result -eq $$expected ] && { [ $$expected -eq 0 ] || grep -q 'Ant.b_Metal1, ratio 307.7' \
				$(ANTENNA_WORK)/cases/$$case.log; }; then \
			echo "antenna case $$case: exit $$result as expected"; \
		else \
			echo "antenna case $$case: exit $$result, expected $$expected"; cat $(ANTENNA_WORK)/cases/$$case.log; \
			status=1; \
		fi; \
	done; \
	exit $$status
