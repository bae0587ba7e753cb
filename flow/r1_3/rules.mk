# Revision 1.3: the 160 MHz speed grade. The patches of eco/r1_3 (if any) go on a copy of revision 1.1's patched
# sources, which is synthesized at 6.25 ns and laid out in revision 1.2's outline with its own configuration
# (flow/r1_3/config.mk) and work folder. Included by the Makefile.

R13 := build/r1_3
R13_SRC := $(R13)/src
R13_WORK ?= $(R13)/flow
R13_RESULTS = $(R13_WORK)/results/ihp-sg13g2/dtp/base
R13_LOGS = $(R13_WORK)/logs/ihp-sg13g2/dtp/base
R13_REPORTS = $(R13_WORK)/reports/ihp-sg13g2/dtp/base
R13_STAMPS = $(R13_WORK)/stamps
R13_FLOORPLAN_AREA = $(R13_WORK)/floorplan_area.mk
R13_PATCHES := $(sort $(wildcard eco/r1_3/*.patch))
R13_RTL := $(addprefix $(R13_SRC)/,$(RTL))
R13_SDC := constraints/dtp_r1_3_func.sdc

R13_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/r1_3/config.mk WORK_HOME=$(R13_WORK) VERILOG_FILES="$(R13_RTL)"

.PHONY: r1_3-src r1_3-synth r1_3-floorplan r1_3-place r1_3-cts r1_3-grt r1_3-route r1_3-final r1_3-eco

$(eval $(call stamp,r1_3_src,$(R13_PATCHES) $(R13_SDC) flow/r1_3/config.mk eco/copy_design.py))

# the copy: revision 1.1's patched sources, then revision 1.3's patches; its design.json names ck_data at 6.25 ns,
# which sign-off's bench passes to every run as +period_ns
$(R13_SRC)/design.json: $(R11_SRC)/design.json $(STAMPS)/r1_3_src.sha256
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)
	cp -r $(R11_SRC)/rtl $(R11_SRC)/tb $(R11_SRC)/model $(R11_SRC)/tests $(R13_SRC)/
	for patch in $(R13_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(R13_SRC) < $$patch || exit 1; \
	done
	diff -r -q tests/cases $(R13_SRC)/tests/cases
	python3 eco/copy_design.py design.json $(R13_SRC) --period ck_data=6.25 --config flow/r1_3/config.mk \
		--sdc $(R13_SDC)

r1_3-src: $(R13_SRC)/design.json

# synthesis at 6.25 ns, again only when the copy's RTL or the settings change
$(STAMPS)/r1_3_rtl.sha256: $(R13_SRC)/design.json FORCE
	@new=$@.$$$$.new; sha256sum $(R13_RTL) flow/config.mk $(R13_SDC) > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# In make signoff the revision's flow waits for R13_AFTER, so that its threads come free first.
R13_AFTER ?=
$(R13_RESULTS)/1_synth.odb: $(STAMPS)/r1_3_rtl.sha256 | $(R13_AFTER)
	$(R13_ORFS) do-yosys-canonicalize do-yosys do-1_synth

R13_FLOORPLAN_INPUTS := flow/r1_3/config.mk flow/r1_2/config.mk flow/config.mk flow/r1_2/die_area.tcl \
	flow/r1_2/macros.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_insert.tcl flow/pins.tcl flow/pdn.tcl
$(eval $(call stamp,r1_3_floorplan,$(R13_FLOORPLAN_INPUTS)))
$(eval $(call stamp,r1_3_place,flow/r1_3/config.mk $(PLACE_INPUTS)))

# revision 1.2's outline: its die script gives the same core from the same limit
$(R13_RESULTS)/2_floorplan.odb: $(R13_RESULTS)/1_synth.odb $(STAMPS)/r1_3_floorplan.sha256
	$(R13_ORFS) run RUN_SCRIPT=flow/r1_2/die_area.tcl RUN_LOG_NAME_STEM=2_0_die_area FLOORPLAN_AREA=$(R13_FLOORPLAN_AREA)
	$(R13_ORFS) do-floorplan CORE_AREA="$$(sed -n 's/^CORE_AREA = //p' $(R13_FLOORPLAN_AREA))" \
		DIE_AREA="$$(sed -n 's/^DIE_AREA = //p' $(R13_FLOORPLAN_AREA))"

$(R13_RESULTS)/3_3_place_gp.odb: $(R13_RESULTS)/2_floorplan.odb $(STAMPS)/r1_3_place.sha256
	$(R13_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(R13_RESULTS)/3_place.odb: $(R13_RESULTS)/3_3_place_gp.odb
	$(R13_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(eval $(call stamp,r1_3_cts,flow/r1_3/config.mk flow/r1_3/post_cts.tcl flow/r1_3/sram_clock.tcl \
	flow/parasitics.tcl flow/clock_balance.tcl))
$(eval $(call stamp,r1_3_repair,flow/r1_3/tree_repair.tcl flow/r1_3/chains.tcl flow/mode_repair.tcl \
	constraints/dtp_shift.sdc $(R13_SDC)))
$(eval $(call stamp,r1_3_eco,flow/eco.tcl flow/r1_3/eco.tcl flow/r1_3/rules.mk $(R13_SDC) constraints/dtp_shift.sdc))

# the tree with the SRAM clock step, then its repair, shift hold and func repairs, each in a session of its own
$(R13_RESULTS)/4_1_cts.odb: $(R13_RESULTS)/3_place.odb $(STAMPS)/r1_3_cts.sha256
	$(R13_ORFS) do-cts

$(R13_RESULTS)/4_cts.odb: $(R13_RESULTS)/4_1_cts.odb $(STAMPS)/r1_3_repair.sha256
	$(R13_ORFS) run RUN_SCRIPT=flow/r1_3/tree_repair.tcl RUN_LOG_NAME_STEM=4_1_tree_repair REPAIR_STAGE=tree \
		REPAIR_INPUT=4_1_cts.odb REPAIR_OUTPUT=4_1_repaired.odb
	$(R13_ORFS) run RUN_SCRIPT=flow/mode_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_hold REPAIR_MODE=shift \
		REPAIR_SDC=constraints/dtp_shift.sdc REPAIR_INPUT=4_1_repaired.odb REPAIR_OUTPUT=4_2_shift_hold.odb
	$(R13_ORFS) run RUN_SCRIPT=flow/r1_3/tree_repair.tcl RUN_LOG_NAME_STEM=4_3_func REPAIR_STAGE=func \
		REPAIR_INPUT=4_2_shift_hold.odb REPAIR_OUTPUT=4_cts.odb REPAIR_SDC_OUTPUT=4_cts.sdc

$(eval $(call stamp,r1_3_grt,flow/r1_3/config.mk flow/post_grt.tcl))

$(R13_RESULTS)/5_1_grt.odb: $(R13_RESULTS)/4_cts.odb $(STAMPS)/r1_3_grt.sha256
	$(R13_ORFS) do-5_1_grt

$(R13_RESULTS)/5_route.odb: $(R13_RESULTS)/5_1_grt.odb
	$(R13_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(R13_RESULTS)/6_final.gds: $(R13_RESULTS)/5_route.odb
	$(R13_ORFS) do-finish do-gds

R13_ECO_SETUP_MARGIN := 0.02
r13_eco = $(R13_ORFS) run RUN_SCRIPT=flow/r1_3/eco.tcl RUN_LOG_NAME_STEM=$(1) ECO_STEP=$(2) ECO_MODE=$(3) \
	ECO_SDC=$(if $(filter func,$(3)),$(R13_SDC),constraints/dtp_shift.sdc) ECO_INPUT=$(4) ECO_OUTPUT=$(5) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(3)) ECO_DISPLACEMENT="$(ECO_DISPLACEMENT)" ECO_BUFFER=$(ECO_BUFFER) \
	ECO_SETUP_MARGIN=$(R13_ECO_SETUP_MARGIN)

$(R13_RESULTS)/7_1_func.odb: $(R13_RESULTS)/6_final.gds $(STAMPS)/r1_3_eco.sha256
	$(call r13_eco,7_0_report_shift,report,shift,6_final.odb)
	$(call r13_eco,7_0_report_func,report,func,6_final.odb)
	$(call r13_eco,7_1_func,repair,func,6_final.odb,7_1_func.odb)

$(R13_RESULTS)/7_eco.odb: $(R13_RESULTS)/7_1_func.odb
	$(call r13_eco,7_2_report_shift,report,shift,7_1_func.odb)
	$(call r13_eco,7_2_shift,repair,shift,7_1_func.odb,7_eco.odb)
	$(call r13_eco,7_3_report_func,report,func,7_eco.odb)
	$(call r13_eco,7_3_report_shift,report,shift,7_eco.odb)
	@grep -h "^eco: [67]_[a-z0-9]* " $(R13_LOGS)/7_0_report_*.log $(R13_LOGS)/7_3_report_*.log

# A skew residual on the routed database is mended as in revision 1.2: early leaves get buffers, measured on the
# extraction, and the ECO repairs run again on the result. In r19 the routed skew was 0.480 ns before this stage,
# and padding to revision 1.2's 0.46 ns put buffers on 40 drivers and cost 0.06 ns of setup at 16 endpoints, so
# revision 1.3 pads only leaves more than 0.48 ns ahead of the latest.
R13_SKEW_TARGET := 0.48
$(eval $(call stamp,r1_3_skew,flow/r1_2/clock_skew.tcl flow/report_design.tcl flow/r1_3/rules.mk))

$(R13_RESULTS)/7_5_skew.odb: $(R13_RESULTS)/7_eco.odb $(STAMPS)/r1_3_skew.sha256
	$(R13_ORFS) run RUN_SCRIPT=flow/r1_2/clock_skew.tcl RUN_LOG_NAME_STEM=7_5_skew REPORT_DB=7_eco.odb \
		REPORT_SPEF=$(abspath $(R13_RESULTS))/7_eco_slow.spef REPORT_CORNER=slow REPORT_SDC=$(R13_SDC) \
		SKEW_CLOCK=ck_data SKEW_TARGET=$(R13_SKEW_TARGET) SKEW_BUFFER=sg13g2_buf_4 SKEW_OUTPUT=7_5_skew.odb \
		ECO_DISPLACEMENT="$(ECO_DISPLACEMENT)" SKEW_KEEP_SRAM=1

$(R13_RESULTS)/7_6_func.odb: $(R13_RESULTS)/7_5_skew.odb
	$(call r13_eco,7_6_report_shift,report,shift,7_5_skew.odb)
	$(call r13_eco,7_6_report_func,report,func,7_5_skew.odb)
	$(call r13_eco,7_6_func,repair,func,7_5_skew.odb,7_6_func.odb)

# The shift hold buffers can take a picosecond from a functional hold path at the SRAM inputs (1 ps in the
# development build), so a last functional repair follows them.
$(R13_RESULTS)/7_8_shift.odb: $(R13_RESULTS)/7_6_func.odb
	$(call r13_eco,7_7_report_shift,report,shift,7_6_func.odb)
	$(call r13_eco,7_7_shift,repair,shift,7_6_func.odb,7_8_shift.odb)

$(R13_RESULTS)/8_eco.odb: $(R13_RESULTS)/7_8_shift.odb
	$(call r13_eco,7_8_report_func,report,func,7_8_shift.odb)
	$(call r13_eco,7_9_func,repair,func,7_8_shift.odb,8_eco.odb)
	$(call r13_eco,8_1_report_func,report,func,8_eco.odb)
	$(call r13_eco,8_1_report_shift,report,shift,8_eco.odb)
	@grep -h "^eco: [78]_[a-z0-9_]* " $(R13_LOGS)/7_6_report_*.log $(R13_LOGS)/8_1_report_*.log

$(R13_RESULTS)/8_eco.gds: $(R13_RESULTS)/8_eco.odb
	$(R13_ORFS) do-klayout_tech do-klayout
	$(R13_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=8_2_stream ECO_STEP=stream ECO_INPUT=8_eco.def \
		ECO_OUTPUT=8_eco.gds

# intermediate databases stay, for the reports of each stage
.PRECIOUS: $(R13_RESULTS)/%.odb

r1_3-synth: $(R13_RESULTS)/1_synth.odb
r1_3-floorplan: $(R13_RESULTS)/2_floorplan.odb
r1_3-place: $(R13_RESULTS)/3_place.odb
r1_3-cts: $(R13_RESULTS)/4_cts.odb
r1_3-grt: $(R13_RESULTS)/5_1_grt.odb
r1_3-route: $(R13_RESULTS)/5_route.odb
r1_3-final: $(R13_RESULTS)/6_final.gds
r1_3-eco: $(R13_RESULTS)/8_eco.gds

# timing at the slow corner on a stage's database, both modes
r1_3-timing-%: $(R13_RESULTS)/%.odb
	$(R13_ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$*_func REPORT_DB=$*.odb \
		REPORT_SDC=$(R13_SDC)
	$(R13_ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$*_shift REPORT_DB=$*.odb \
		REPORT_SDC=constraints/dtp_shift.sdc

# failing setup endpoints by class and the read slack of each track, at the slow corner on a stage's database
R13_ENDPOINT_SPEF ?=
r1_3-endpoints-%: $(R13_RESULTS)/%.odb
	$(R13_ORFS) run RUN_SCRIPT=flow/r1_3/endpoints.tcl RUN_LOG_NAME_STEM=endpoints_$* REPORT_DB=$*.odb \
		REPORT_SDC=$(R13_SDC) REPORT_SPEF=$(R13_ENDPOINT_SPEF)

# CI: through global placement, then the constraint, macro, supply, floorplan and scan checks and sign-off's early
# checks on the placed database
.PHONY: ci-1.3 ci-1.3-place
ci-1.3-place: $(R13_RESULTS)/3_3_place_gp.odb
	$(R13_ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func CI_DB=3_3_place_gp.odb CI_SDC=$(R13_SDC)
	$(R13_ORFS) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift CI_DB=3_3_place_gp.odb \
		CI_SDC=constraints/dtp_shift.sdc
	grep -H -E '(WARNING|ERROR) STA-.*(not found|no valid objects)' $(R13_LOGS)/1_synth.log $(R13_LOGS)/ci_func.log \
		$(R13_LOGS)/ci_shift.log; \
		test $$? -eq 1
	$(R13_ORFS) run RUN_SCRIPT=flow/r1_2/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DB=3_3_place_gp.odb

ci-1.3: ci-1.3-place r1_3-src
	signoff run signoff/dtp_r1_3.toml --early $(R13_RESULTS)/3_3_place_gp.odb --out build/signoff/early_r1_3 -j 8

# hand-off views
.PHONY: views-1.3
views-1.3: $(R13_RESULTS)/8_eco.gds
	$(call write_views,$(R13_ORFS),$(R13_RESULTS),8_eco,$(VIEWS)/1.3,$(R13_SDC))

# the project's checks on the revision's layout at 160 MHz, with the patched copy's bench and harnesses
R13_CHECKS := build/checks/r1_3
R13_FINAL_NETLIST := $(R13_CHECKS)/dtp_final.v
R13_PERIOD := 6.25
R13_REPORT = REPORT_DB=8_eco.odb REPORT_SPEF=$(abspath $(R13_RESULTS))/8_eco_%.spef REPORT_WORK=$(R13_WORK) \
	REPORT_FUNC_SDC=$(R13_SDC)
.PHONY: own-checks-1.3 signoff-1.3 sram-read-1.3 interfaces

$(R13_FINAL_NETLIST): $(R13_RESULTS)/8_eco.gds
	mkdir -p $(@D)
	SCAN_ODB=$(abspath $(R13_RESULTS))/8_eco.odb SCAN_NETLIST=$@ openroad -exit -no_init -no_splash \
		tests/scan/write_netlist.tcl

# each SRAM's B_CLK against its capture flops, at each corner
sram-read-1.3:
	@status=0; \
	for corner in $(REPORT_CORNERS); do \
		$(R13_ORFS) run RUN_SCRIPT=flow/r1_3/sram_read.tcl RUN_LOG_NAME_STEM=sram_read_$${corner} \
			REPORT_DB=$(REPORT_DB) REPORT_CORNER=$$corner REPORT_SDC=$(R13_SDC) \
			REPORT_SPEF=$(subst %,$${corner},$(REPORT_SPEF)) || status=1; \
	done; \
	exit $$status

# the slacks that the release record compares with revision 1.2's, at each corner; REPORT_WORK, REPORT_CONFIG and
# REPORT_FUNC_SDC name the revision
interfaces:
	@status=0; \
	for corner in $(REPORT_CORNERS); do \
		$(REPORT_ORFS) run RUN_SCRIPT=flow/r1_3/interfaces.tcl RUN_LOG_NAME_STEM=interfaces_$${corner} \
			REPORT_DB=$(REPORT_DB) REPORT_CORNER=$$corner REPORT_SDC=$(REPORT_FUNC_SDC) \
			REPORT_SPEF=$(subst %,$${corner},$(REPORT_SPEF)) || status=1; \
	done; \
	exit $$status

own-checks-1.3: $(R13_FINAL_NETLIST) $(R13_SRC)/design.json
	status=0; \
	python3 $(R13_SRC)/tests/bench/bench_netlist.py $(R13_FINAL_NETLIST) \
		$(foreach run,restart+seed=1 restart+seed=2 restart+seed=3 resets+seed=1 crossings+seed=1 apb+seed=1,\
		+test=$(run)+period_ns=$(R13_PERIOD)) --work $(R13_CHECKS)/bench --threads $(CHECK_THREADS) || status=1; \
	python3 $(R13_SRC)/tests/scan/scan_check.py $(R13_FINAL_NETLIST) $(R13_REPORTS)/scan_chains.txt \
		--work $(R13_CHECKS)/scan --threads $(CHECK_THREADS) || status=1; \
	python3 $(R13_SRC)/tests/xcheck/xcheck.py --netlist $(R13_FINAL_NETLIST) --work $(R13_CHECKS)/xcheck \
		--period-ns $(R13_PERIOD) || status=1; \
	python3 $(R13_SRC)/tests/latency/latency_check.py --netlist $(R13_FINAL_NETLIST) --work $(R13_CHECKS)/latency \
		--period-ps 6250 --threads $(CHECK_THREADS) || status=1; \
	$(R13_ORFS) run RUN_SCRIPT=flow/r1_2/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
		CHECK_DB=8_eco.odb || status=1; \
	$(MAKE) clock-report $(R13_REPORT) || status=1; \
	$(MAKE) sram-read-1.3 $(R13_REPORT) || status=1; \
	$(MAKE) reset-report $(R13_REPORT) RESET_SUMMARY=build/reports/r1_3/reset_report.txt || status=1; \
	$(MAKE) sram-hold $(R13_REPORT) || status=1; \
	exit $$status

# Sign-off of revision 1.3 follows revision 1.2's, whose final database its frozen check reads, so that at most
# two sign-off runs hold memory at once.
$(SIGNOFF_STATUS)/dtp_r1_3: $(R13_RESULTS)/8_eco.gds views-1.3 $(R13_SRC)/design.json $(SIGNOFF_STATUS)/dtp_r1_2 FORCE
	mkdir -p $(@D)
	status=0; \
	signoff run signoff/dtp_r1_3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	echo $$status > $@

signoff-1.3: $(SIGNOFF_STATUS)/dtp_r1_3
	status=$$(cat $<); \
	$(MAKE) worst-paths-1.3 || status=1; \
	$(MAKE) own-checks-1.3 || status=1; \
	exit $$status

worst-paths-1.3:
	$(call worst_paths,$(R13_ORFS),$(R13_LOGS),$(R13_RESULTS),8_eco,$(SIGNOFF_DIR)/dtp_r1_3,\
		$(WORST_PATHS_REPORTS)/r1_3/worst_paths.txt,$(R13_SDC))
