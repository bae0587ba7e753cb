# Revision 1.4: release 1.3 with the servo channel's gap mend. The patches of eco/r1_4 go on a copy of revision
# 1.3's sources, which is synthesized as revision 1.3 was; the layout is a functional ECO of release 1.3's final
# database. Included by the Makefile.

R14 := build/r1_4
R14_SRC := $(R14)/src
R14_PATCHES := $(sort $(wildcard eco/r1_4/*.patch))
R14_RTL := $(addprefix $(R14_SRC)/,$(RTL))

.PHONY: r1_4-src

$(eval $(call stamp,r1_4_src,$(R14_PATCHES) $(R13_SDC) flow/r1_3/config.mk eco/copy_design.py))

# the copy: revision 1.3's sources with the patches applied
$(R14_SRC)/design.json: $(R13_SRC)/design.json $(STAMPS)/r1_4_src.sha256
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r $(R13_SRC)/rtl $(R13_SRC)/tb $(R13_SRC)/model $(R13_SRC)/tests $(R14_SRC)/
	for patch in $(R14_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(R14_SRC) < $$patch || exit 1; \
	done
	diff -r -q tests/cases $(R14_SRC)/tests/cases
	python3 eco/copy_design.py design.json $(R14_SRC) --period ck_data=6.25 --config flow/r1_3/config.mk \
		--sdc $(R13_SDC)

r1_4-src: $(R14_SRC)/design.json

R14_WORK := $(R14)/flow
R14_RESULTS := $(R14_WORK)/results/ihp-sg13g2/dtp/base
R14_LOGS := $(R14_WORK)/logs/ihp-sg13g2/dtp/base
R14_REPORTS := $(R14_WORK)/reports/ihp-sg13g2/dtp/base

R14_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/r1_3/config.mk WORK_HOME=$(R14_WORK) VERILOG_FILES="$(R14_RTL)"

.PHONY: r1_4-synth r1_4-cones

# synthesis as revision 1.3's, again only when the copy's RTL or the settings change
$(STAMPS)/r1_4_rtl.sha256: $(R14_SRC)/design.json FORCE
	@new=$@.$$$$.new; sha256sum $(R14_RTL) flow/config.mk $(R13_SDC) > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(R14_RESULTS)/1_2_yosys.v: $(STAMPS)/r1_4_rtl.sha256 $(STAMPS)/r1_3_rtl.sha256
	$(R14_ORFS) do-yosys-canonicalize do-yosys

r1_4-synth: $(R14_RESULTS)/1_2_yosys.v

# which registers and cones the patches change, from the two synthesized netlists
R14_CONES := $(R14)/cone_diff.txt
$(R14_CONES): $(R13_RESULTS)/1_synth.odb $(R14_RESULTS)/1_2_yosys.v eco/cone_diff.py
	python3 eco/cone_diff.py $(R13_RESULTS)/1_2_yosys.v $(R14_RESULTS)/1_2_yosys.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

r1_4-cones: $(R14_CONES)
	@cat $<

# the patch: the cones that differ, in the patched netlist's cells, on release 1.3's names
R14_PATCH := $(R14)/cone_patch.json
$(R14_PATCH): $(R13_RESULTS)/1_synth.odb $(R14_RESULTS)/1_2_yosys.v eco/cone_copy.py eco/cone_diff.py
	python3 eco/cone_copy.py $(R13_RESULTS)/1_2_yosys.v $(R14_RESULTS)/1_2_yosys.v $@ --prefix eco_r1_4_

# the functional ECO on release 1.3's final database, then the figures of both modes at each corner from its
# extraction
r14_eco = $(R14_ORFS) run RUN_SCRIPT=flow/r1_3/eco.tcl RUN_LOG_NAME_STEM=$(1) ECO_STEP=$(2) ECO_MODE=$(3) \
	ECO_SDC=$(if $(filter func,$(3)),$(R13_SDC),constraints/dtp_shift.sdc) ECO_INPUT=$(4) ECO_OUTPUT=$(5) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(3)) ECO_DISPLACEMENT="$(ECO_DISPLACEMENT)" ECO_BUFFER=$(ECO_BUFFER) \
	ECO_SETUP_MARGIN=$(R13_ECO_SETUP_MARGIN)

$(eval $(call stamp,r1_4_eco,eco/r1_4/layout.tcl eco/r1_4/rules.mk flow/fastroute.tcl flow/eco.tcl \
	flow/r1_3/eco.tcl constraints/dtp_shift.sdc $(R13_SDC)))

# Revision 1.3's north band has little room left near the servo channels, and one new register of channel 1
# found its place 102 um from its start on release 1.3's routed tree stage (6_final), so the new cells may move
# further than in the release's ECO steps.
R14_DISPLACEMENT := 150 60
$(R14_RESULTS)/8_r1_4.odb: $(R13_RESULTS)/8_eco.odb $(R14_PATCH) $(STAMPS)/r1_4_eco.sha256
	$(R14_ORFS) run RUN_SCRIPT=eco/r1_4/layout.tcl RUN_LOG_NAME_STEM=8_1_r1_4 \
		ECO_BASE=$(abspath $(R13_RESULTS))/8_eco.odb ECO_PATCH=$(abspath $(R14_PATCH)) \
		ECO_CHAINS=$(abspath $(R13_REPORTS))/scan_chains.txt ECO_OUTPUT=8_r1_4.odb \
		ECO_DISPLACEMENT="$(R14_DISPLACEMENT)" ECO_BUFFER=$(ECO_BUFFER)
	$(call r14_eco,8_2_report_func,report,func,8_r1_4.odb)
	$(call r14_eco,8_2_report_shift,report,shift,8_r1_4.odb)
	@grep -h "^eco: 8_r1_4 " $(R14_LOGS)/8_2_report_*.log

$(R14_RESULTS)/8_r1_4.gds: $(R14_RESULTS)/8_r1_4.odb
	$(R14_ORFS) do-klayout_tech do-klayout
	$(R14_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=8_3_stream ECO_STEP=stream ECO_INPUT=8_r1_4.def \
		ECO_OUTPUT=8_r1_4.gds

.PRECIOUS: $(R14_RESULTS)/%.odb
.PHONY: eco-r1_4 views-1.4 own-checks-1.4 signoff-1.4 worst-paths-1.4
eco-r1_4: $(R14_RESULTS)/8_r1_4.gds

views-1.4: $(R14_RESULTS)/8_r1_4.gds
	$(call write_views,$(R14_ORFS),$(R14_RESULTS),8_r1_4,$(VIEWS)/1.4,$(R13_SDC))

# the project's checks on the revision's layout at 160 MHz, with the patched copy's bench and harnesses; the
# floorplan check runs in revision 1.3's work folder, beside the floorplan that it compares with
R14_CHECKS := build/checks/r1_4
R14_FINAL_NETLIST := $(R14_CHECKS)/dtp_final.v
R14_REPORT = REPORT_DB=8_r1_4.odb REPORT_SPEF=$(abspath $(R14_RESULTS))/8_r1_4_%.spef REPORT_WORK=$(R14_WORK) \
	REPORT_FUNC_SDC=$(R13_SDC)

$(R14_FINAL_NETLIST): $(R14_RESULTS)/8_r1_4.gds
	mkdir -p $(@D)
	SCAN_ODB=$(abspath $(R14_RESULTS))/8_r1_4.odb SCAN_NETLIST=$@ openroad -exit -no_init -no_splash \
		tests/scan/write_netlist.tcl

own-checks-1.4: $(R14_FINAL_NETLIST) $(R14_SRC)/design.json
	status=0; \
	python3 $(R14_SRC)/tests/bench/bench_netlist.py $(R14_FINAL_NETLIST) \
		$(foreach run,restart+seed=1 restart+seed=2 restart+seed=3 resets+seed=1 crossings+seed=1 apb+seed=1 \
		servo+seed=1,+test=$(run)+period_ns=$(R13_PERIOD)) --work $(R14_CHECKS)/bench --threads $(CHECK_THREADS) \
		|| status=1; \
	python3 $(R14_SRC)/tests/scan/scan_check.py $(R14_FINAL_NETLIST) $(R14_REPORTS)/scan_chains.txt \
		--work $(R14_CHECKS)/scan --threads $(CHECK_THREADS) || status=1; \
	python3 $(R14_SRC)/tests/xcheck/xcheck.py --netlist $(R14_FINAL_NETLIST) --work $(R14_CHECKS)/xcheck \
		--period-ns $(R13_PERIOD) || status=1; \
	python3 $(R14_SRC)/tests/latency/latency_check.py --netlist $(R14_FINAL_NETLIST) --work $(R14_CHECKS)/latency \
		--period-ps 6250 --threads $(CHECK_THREADS) || status=1; \
	$(R13_ORFS) run RUN_SCRIPT=flow/r1_2/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_r1_4 \
		CHECK_DB=$(abspath $(R14_RESULTS))/8_r1_4.odb || status=1; \
	$(MAKE) clock-report $(R14_REPORT) || status=1; \
	$(MAKE) sram-read-1.3 R13_WORK=$(R14_WORK) $(R14_REPORT) || status=1; \
	$(MAKE) reset-report $(R14_REPORT) RESET_SUMMARY=build/reports/r1_4/reset_report.txt || status=1; \
	$(MAKE) sram-hold $(R14_REPORT) || status=1; \
	exit $$status

$(SIGNOFF_STATUS)/dtp_r1_4: $(R14_RESULTS)/8_r1_4.gds views-1.4 $(R14_SRC)/design.json FORCE
	mkdir -p $(@D)
	status=0; \
	signoff run signoff/dtp_r1_4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	echo $$status > $@

signoff-1.4: $(SIGNOFF_STATUS)/dtp_r1_4
	status=$$(cat $<); \
	$(MAKE) worst-paths-1.4 || status=1; \
	$(MAKE) own-checks-1.4 || status=1; \
	exit $$status

worst-paths-1.4:
	$(call worst_paths,$(R14_ORFS),$(R14_LOGS),$(R14_RESULTS),8_r1_4,$(SIGNOFF_DIR)/dtp_r1_4,\
		$(WORST_PATHS_REPORTS)/r1_4/worst_paths.txt,$(R13_SDC))
