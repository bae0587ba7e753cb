# Revision 1.2: revision 1.1's synthesis laid out again in its own outline, with its own configuration
# (flow/r1_2/config.mk) and work folder. Included by the Makefile.

R12 := build/r1_2
R12_WORK ?= $(R12)/flow
R12_RESULTS = $(R12_WORK)/results/ihp-sg13g2/dtp/base
R12_LOGS = $(R12_WORK)/logs/ihp-sg13g2/dtp/base
R12_REPORTS = $(R12_WORK)/reports/ihp-sg13g2/dtp/base
R12_STAMPS = $(R12_WORK)/stamps
R12_FLOORPLAN_AREA = $(R12_WORK)/floorplan_area.mk

R12_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/r1_2/config.mk WORK_HOME=$(R12_WORK) VERILOG_FILES="$(R11_RTL)"

.PHONY: r1_2-synth r1_2-floorplan r1_2-place r1_2-cts r1_2-grt r1_2-route r1_2-final r1_2-eco

R12_FLOORPLAN_INPUTS := flow/r1_2/config.mk flow/config.mk flow/r1_2/die_area.tcl flow/r1_2/macros.tcl \
	flow/tracks.tcl flow/fastroute.tcl flow/scan_insert.tcl flow/pins.tcl flow/pdn.tcl
$(eval $(call stamp,r1_2_floorplan,$(R12_FLOORPLAN_INPUTS)))
$(eval $(call stamp,r1_2_place,flow/r1_2/config.mk $(PLACE_INPUTS)))
$(eval $(call stamp,r1_2_cts,$(CTS_INPUTS)))
$(eval $(call stamp,r1_2_eco,flow/eco.tcl constraints/dtp_func.sdc constraints/dtp_shift.sdc))

# revision 1.1's synthesized netlist, read into the revision's own work folder
$(R12_RESULTS)/1_synth.odb: $(R11_RESULTS)/1_2_yosys.v
	mkdir -p $(R12_RESULTS)
	cp $(R11_RESULTS)/1_2_yosys.v $(R11_RESULTS)/1_2_yosys.sdc $(R12_RESULTS)/
	$(R12_ORFS) do-1_synth

$(R12_RESULTS)/2_floorplan.odb: $(R12_RESULTS)/1_synth.odb $(STAMPS)/r1_2_floorplan.sha256
	$(R12_ORFS) run RUN_SCRIPT=flow/r1_2/die_area.tcl RUN_LOG_NAME_STEM=2_0_die_area FLOORPLAN_AREA=$(R12_FLOORPLAN_AREA)
	$(R12_ORFS) do-floorplan CORE_AREA="$$(sed -n 's/^CORE_AREA = //p' $(R12_FLOORPLAN_AREA))" \
		DIE_AREA="$$(sed -n 's/^DIE_AREA = //p' $(R12_FLOORPLAN_AREA))"

$(R12_RESULTS)/3_3_place_gp.odb: $(R12_RESULTS)/2_floorplan.odb $(STAMPS)/r1_2_place.sha256
	$(R12_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R12_RESULTS)/3_place.odb: $(R12_RESULTS)/3_3_place_gp.odb
	$(R12_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(R12_RESULTS)/4_cts.odb: $(R12_RESULTS)/3_place.odb $(STAMPS)/r1_2_cts.sha256
	$(R12_ORFS) do-cts
	$(R12_ORFS) run RUN_SCRIPT=flow/mode_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_hold REPAIR_MODE=shift \
		REPAIR_SDC=constraints/dtp_shift.sdc REPAIR_INPUT=4_1_cts.odb REPAIR_OUTPUT=4_2_shift_hold.odb
	$(R12_ORFS) run RUN_SCRIPT=flow/mode_repair.tcl RUN_LOG_NAME_STEM=4_3_func REPAIR_MODE=func \
		REPAIR_SDC=constraints/dtp_func.sdc REPAIR_INPUT=4_2_shift_hold.odb REPAIR_OUTPUT=4_cts.odb

$(R12_RESULTS)/5_1_grt.odb: $(R12_RESULTS)/4_cts.odb
	$(R12_ORFS) do-5_1_grt

$(R12_RESULTS)/5_route.odb: $(R12_RESULTS)/5_1_grt.odb
	$(R12_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R12_RESULTS)/6_final.gds: $(R12_RESULTS)/5_route.odb
	$(R12_ORFS) do-finish do-gds

r12_eco = $(R12_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$(1) ECO_STEP=$(2) ECO_MODE=$(3) \
	ECO_SDC=constraints/dtp_$(3).sdc ECO_INPUT=$(4) ECO_OUTPUT=$(5) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(3)) \
	ECO_DISPLACEMENT="$(ECO_DISPLACEMENT)" ECO_BUFFER=$(ECO_BUFFER)

$(R12_RESULTS)/7_1_func.odb: $(R12_RESULTS)/6_final.gds $(STAMPS)/r1_2_eco.sha256
	$(call r12_eco,7_0_report_shift,report,shift,6_final.odb)
	$(call r12_eco,7_0_report_func,report,func,6_final.odb)
	$(call r12_eco,7_1_func,repair,func,6_final.odb,7_1_func.odb)

$(R12_RESULTS)/7_eco.odb: $(R12_RESULTS)/7_1_func.odb
	$(call r12_eco,7_2_report_shift,report,shift,7_1_func.odb)
	$(call r12_eco,7_2_shift,repair,shift,7_1_func.odb,7_eco.odb)
	$(call r12_eco,7_3_report_func,report,func,7_eco.odb)
	$(call r12_eco,7_3_report_shift,report,shift,7_eco.odb)
	@grep -h "^eco: [67]_[a-z0-9]* " $(R12_LOGS)/7_0_report_*.log $(R12_LOGS)/7_3_report_*.log

# The smaller die left ck_data's latest leaves (the SRAMs of tracks 6 and 7) later than release 1.0's while its
# earliest stayed, and with the derates the skew came to 0.597 ns (r13). Early leaves get buffers on the routed
# database, measured on its extraction, and the release's ECO repairs run again on the result.
SKEW_TARGET ?= 0.46
$(eval $(call stamp,r1_2_skew,flow/r1_2/clock_skew.tcl flow/report_design.tcl))

$(R12_RESULTS)/7_5_skew.odb: $(R12_RESULTS)/7_eco.odb $(STAMPS)/r1_2_skew.sha256
	$(R12_ORFS) run RUN_SCRIPT=flow/r1_2/clock_skew.tcl RUN_LOG_NAME_STEM=7_5_skew REPORT_DB=7_eco.odb \
		REPORT_SPEF=$(abspath $(R12_RESULTS))/7_eco_slow.spef REPORT_CORNER=slow REPORT_SDC=constraints/dtp_func.sdc \
		SKEW_CLOCK=ck_data SKEW_TARGET=$(SKEW_TARGET) SKEW_BUFFER=sg13g2_buf_4 SKEW_OUTPUT=7_5_skew.odb \
		ECO_DISPLACEMENT="$(ECO_DISPLACEMENT)"

$(R12_RESULTS)/7_6_func.odb: $(R12_RESULTS)/7_5_skew.odb
	$(call r12_eco,7_6_report_shift,report,shift,7_5_skew.odb)
	$(call r12_eco,7_6_report_func,report,func,7_5_skew.odb)
	$(call r12_eco,7_6_func,repair,func,7_5_skew.odb,7_6_func.odb)

$(R12_RESULTS)/7_7_shift.odb: $(R12_RESULTS)/7_6_func.odb
	$(call r12_eco,7_7_report_shift,report,shift,7_6_func.odb)
	$(call r12_eco,7_7_shift,repair,shift,7_6_func.odb,7_7_shift.odb)

# antenna diodes at the SRAMs, as release 1.0's last stage; DIODE_PINS_1.2 names the one cell input that the
# strict antenna check still found over the limit after it (200.7 on Metal4, runs/r23_antenna.rst)
DIODE_PINS_1.2 = place15290/A
$(eval $(call stamp,r1_2_diodes,flow/antenna_diodes.tcl))

$(R12_RESULTS)/7_8_diodes.odb: $(R12_RESULTS)/7_7_shift.odb $(STAMPS)/r1_2_diodes.sha256
	$(R12_ORFS) run RUN_SCRIPT=flow/antenna_diodes.tcl RUN_LOG_NAME_STEM=7_8_diodes DIODE_INPUT=7_7_shift.odb \
		DIODE_OUTPUT=7_8_diodes.odb $(DIODE_SETTINGS) DIODE_PINS="$(DIODE_PINS_1.2)"
	$(call r12_eco,7_8_report_diodes,report,func,7_8_diodes.odb)

$(R12_RESULTS)/8_eco.odb: $(R12_RESULTS)/7_8_diodes.odb
	$(R12_ORFS) run RUN_SCRIPT=flow/antenna_diodes.tcl RUN_LOG_NAME_STEM=7_9_slew DIODE_STEP=slew \
		DIODE_INPUT=7_8_diodes.odb DIODE_OUTPUT=8_eco.odb $(DIODE_SETTINGS) DIODE_PINS="$(DIODE_PINS_1.2)"
	$(call r12_eco,8_1_report_func,report,func,8_eco.odb)
	$(call r12_eco,8_1_report_shift,report,shift,8_eco.odb)
	@grep -h "^eco: [78]_[a-z0-9_]* " $(R12_LOGS)/7_6_report_*.log $(R12_LOGS)/7_8_report_diodes.log \
		$(R12_LOGS)/8_1_report_*.log

$(R12_RESULTS)/8_eco.gds: $(R12_RESULTS)/8_eco.odb
	$(R12_ORFS) do-klayout_tech do-klayout
	$(R12_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=8_2_stream ECO_STEP=stream ECO_INPUT=8_eco.def \
		ECO_OUTPUT=8_eco.gds

r1_2-synth: $(R12_RESULTS)/1_synth.odb
r1_2-floorplan: $(R12_RESULTS)/2_floorplan.odb
r1_2-place: $(R12_RESULTS)/3_place.odb
r1_2-cts: $(R12_RESULTS)/4_cts.odb
r1_2-grt: $(R12_RESULTS)/5_1_grt.odb
r1_2-route: $(R12_RESULTS)/5_route.odb
r1_2-final: $(R12_RESULTS)/6_final.gds
r1_2-eco: $(R12_RESULTS)/8_eco.gds

# timing at the slow corner on a stage's database, both modes
r1_2-timing-%: $(R12_RESULTS)/%.odb
	$(R12_ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$*_func REPORT_DB=$*.odb \
		REPORT_SDC=constraints/dtp_func.sdc
	$(R12_ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$*_shift REPORT_DB=$*.odb \
		REPORT_SDC=constraints/dtp_shift.sdc

# CI: through global placement, then the constraint, macro, supply, floorplan and scan checks, sign-off's early
# checks on the placed database and the lock of the revision's limits
.PHONY: ci-1.2 ci-1.2-place
ci-1.2-place: $(R12_RESULTS)/3_3_place_gp.odb
	$(R12_ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func CI_DB=3_3_place_gp.odb \
		CI_SDC=constraints/dtp_func.sdc
	$(R12_ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift CI_DB=3_3_place_gp.odb \
		CI_SDC=constraints/dtp_shift.sdc
	grep -H -E '(WARNING|ERROR) STA-.*(not found|no valid objects)' $(R12_LOGS)/1_synth.log $(R12_LOGS)/ci_func.log \
		$(R12_LOGS)/ci_shift.log; \
		test $$? -eq 1
	$(R12_ORFS) run RUN_SCRIPT=flow/r1_2/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=3_3_place_gp.odb

ci-1.2: ci-1.2-place r1_1-src
	signoff run signoff/dtp_r1_2.toml --only lock,design --out build/signoff/ci_r1_2 -j 8
	signoff run signoff/dtp_r1_2.toml --early $(R12_RESULTS)/3_3_place_gp.odb --out build/signoff/early_r1_2 -j 8

# hand-off views
.PHONY: views-1.2
views-1.2: $(R12_RESULTS)/8_eco.gds
	$(call write_views,$(R12_ORFS),$(R12_RESULTS),8_eco,$(VIEWS)/1.2)

# the project's checks on the revision's layout, with the patched copy's bench and harnesses
R12_CHECKS := build/checks/r1_2
R12_FINAL_NETLIST := $(R12_CHECKS)/dtp_final.v
R12_REPORT = REPORT_DB=8_eco.odb REPORT_SPEF=$(abspath $(R12_RESULTS))/8_eco_%.spef
.PHONY: own-checks-1.2 signoff-1.2

$(R12_FINAL_NETLIST): $(R12_RESULTS)/8_eco.gds
	mkdir -p $(@D)
	SCAN_ODB=$(abspath $(R12_RESULTS))/8_eco.odb SCAN_NETLIST=$@ openroad -exit -no_init -no_splash \
		tests/scan/write_netlist.tcl

own-checks-1.2: $(R12_FINAL_NETLIST) $(R11_SRC)/design.json
	status=0; \
	python3 $(R11_SRC)/tests/bench/bench_netlist.py $(R12_FINAL_NETLIST) +test=restart+seed=1 +test=restart+seed=2 \
		+test=restart+seed=3 +test=resets+seed=1 +test=crossings+seed=1 +test=apb+seed=1 \
		--work $(R12_CHECKS)/bench --threads $(CHECK_THREADS) || status=1; \
	python3 $(R11_SRC)/tests/scan/scan_check.py $(R12_FINAL_NETLIST) $(R12_REPORTS)/scan_chains.txt \
		--work $(R12_CHECKS)/scan --threads $(CHECK_THREADS) || status=1; \
	python3 $(R11_SRC)/tests/xcheck/xcheck.py --netlist $(R12_FINAL_NETLIST) --work $(R12_CHECKS)/xcheck || status=1; \
	python3 $(R11_SRC)/tests/latency/latency_check.py --netlist $(R12_FINAL_NETLIST) --work $(R12_CHECKS)/latency \
		--threads $(CHECK_THREADS) || status=1; \
	$(R12_ORFS) run RUN_SCRIPT=flow/r1_2/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
		CHECK_DB=8_eco.odb || status=1; \
	$(MAKE) clock-report REPORT_WORK=$(R12_WORK) $(R12_REPORT) || status=1; \
	$(MAKE) reset-report REPORT_WORK=$(R12_WORK) $(R12_REPORT) RESET_SUMMARY=build/reports/r1_2/reset_report.txt \
		|| status=1; \
	$(MAKE) sram-hold REPORT_WORK=$(R12_WORK) $(R12_REPORT) || status=1; \
	$(MAKE) antenna-1.2 || status=1; \
	exit $$status

$(SIGNOFF_STATUS)/dtp_r1_2: $(R12_RESULTS)/8_eco.gds views-1.2 $(R11_SRC)/design.json FORCE
	mkdir -p $(@D)
	status=0; \
	$(MAKE) def-check DEF_CHECK=8_eco.def DEF_SUMS=runs/r24_def.sha256 || status=1; \
	signoff run signoff/dtp_r1_2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	echo $$status > $@

signoff-1.2: $(SIGNOFF_STATUS)/dtp_r1_2
	status=$$(cat $<); \
	$(MAKE) worst-paths-1.2 || status=1; \
	$(MAKE) own-checks-1.2 || status=1; \
	exit $$status
