# Revision 1.1: the patches of eco/r1_1 on a copy of the sources, synthesis of the copy, and a metal-only ECO on
# release 1.0's routed database (7_eco.odb). Included by the Makefile.

R11 := build/r1_1
R11_SRC := $(R11)/src
R11_WORK := $(R11)/flow
R11_RESULTS := $(R11_WORK)/results/ihp-sg13g2/dtp/base
R11_LOGS := $(R11_WORK)/logs/ihp-sg13g2/dtp/base
R11_REPORTS := $(R11_WORK)/reports/ihp-sg13g2/dtp/base
R11_PATCHES := $(sort $(wildcard eco/r1_1/*.patch))
R11_RTL := $(addprefix $(R11_SRC)/,$(RTL))

R11_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(R11_WORK) VERILOG_FILES="$(R11_RTL)"

.PHONY: r1_1-src r1_1-synth r1_1-cones eco-r1_1

$(eval $(call stamp,r1_1_src,$(RTL) tb/dtp_tb.sv $(sort $(wildcard model/*.py) $(shell find tests -type f)) design.json \
	$(R11_PATCHES) eco/copy_design.py))

# the copy: release 1.0's RTL, bench, model and tests with the patches applied
# The bench reads the release's test cases, so the copy's must equal them.
$(R11_SRC)/design.json: $(STAMPS)/r1_1_src.sha256
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp -r rtl tb model tests $(R11_SRC)/
	for patch in $(R11_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(R11_SRC) < $$patch || exit 1; \
	done
	diff -r -q tests/cases $(R11_SRC)/tests/cases
	python3 eco/copy_design.py design.json $(R11_SRC)

r1_1-src: $(R11_SRC)/design.json

# the patched RTL, synthesized as release 1.0 was, again only when its content changes
$(STAMPS)/r1_1_rtl.sha256: $(R11_SRC)/design.json FORCE
	@new=$@.$$$$.new; sha256sum $(R11_RTL) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(R11_RESULTS)/1_2_yosys.v: $(STAMPS)/r1_1_rtl.sha256 $(STAMPS)/synth.sha256
	$(R11_ORFS) do-yosys-canonicalize do-yosys

r1_1-synth: $(R11_RESULTS)/1_2_yosys.v

# which registers and cones the patches change, from the two synthesized netlists
R11_CONES := $(R11)/cone_diff.txt
$(R11_CONES): $(RESULTS)/1_synth.odb $(R11_RESULTS)/1_2_yosys.v eco/cone_diff.py
	python3 eco/cone_diff.py $(RESULTS)/1_2_yosys.v $(R11_RESULTS)/1_2_yosys.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

r1_1-cones: $(R11_CONES)
	@cat $<

# the metal-only ECO on release 1.0's routed database, then the figures of both modes at each corner, from
# its extraction
r11_report = $(R11_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$(1) ECO_STEP=report ECO_MODE=$(2) \
	ECO_SDC=constraints/dtp_$(2).sdc ECO_INPUT=$(3)

$(eval $(call stamp,r1_1_eco,eco/r1_1/layout.tcl flow/eco.tcl flow/fastroute.tcl))

$(R11_RESULTS)/8_r1_1.odb: $(RESULTS)/7_eco.odb $(R11_CONES) $(STAMPS)/r1_1_eco.sha256
	$(R11_ORFS) run RUN_SCRIPT=eco/r1_1/layout.tcl RUN_LOG_NAME_STEM=8_1_r1_1 \
		ECO_BASE=$(abspath $(RESULTS))/7_eco.odb ECO_OUTPUT=8_r1_1.odb
	$(call r11_report,8_2_report_func,func,8_r1_1.odb)
	$(call r11_report,8_2_report_shift,shift,8_r1_1.odb)
	@grep -h "^eco: 8_r1_1 " $(R11_LOGS)/8_2_report_*.log

$(R11_RESULTS)/8_r1_1.gds: $(R11_RESULTS)/8_r1_1.odb
	$(R11_ORFS) do-klayout_tech do-klayout
	$(R11_ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=8_3_stream ECO_STEP=stream ECO_INPUT=8_r1_1.def \
		ECO_OUTPUT=8_r1_1.gds

eco-r1_1: $(R11_RESULTS)/8_r1_1.gds

views-1.1: $(R11_RESULTS)/8_r1_1.gds
	$(call write_views,$(R11_ORFS),$(R11_RESULTS),8_r1_1,$(VIEWS)/1.1)

# the project's checks on the revision's layout, with the copy's bench and harnesses; the floorplan check reads
# release 1.0's floorplan beside it
R11_CHECKS := build/checks/r1_1
R11_FINAL_NETLIST := $(R11_CHECKS)/dtp_final.v
R11_SPARES_IN_USE := 25
R11_REPORT := REPORT_DB=8_r1_1.odb REPORT_SPEF=$(abspath $(R11_RESULTS))/8_r1_1_%.spef
.PHONY: own-checks-1.1

$(R11_FINAL_NETLIST): $(R11_RESULTS)/8_r1_1.gds
	mkdir -p $(@D)
	SCAN_ODB=$(abspath $(R11_RESULTS))/8_r1_1.odb SCAN_NETLIST=$@ openroad -exit -no_init -no_splash \
		tests/scan/write_netlist.tcl

own-checks-1.1: $(R11_FINAL_NETLIST) $(R11_SRC)/design.json
	status=0; \
	python3 $(R11_SRC)/tests/bench/bench_netlist.py $(R11_FINAL_NETLIST) +test=restart+seed=1 +test=restart+seed=2 \
		+test=restart+seed=3 +test=resets+seed=1 +test=crossings+seed=1 +test=apb+seed=1 \
		--work $(R11_CHECKS)/bench --threads $(CHECK_THREADS) || status=1; \
	python3 $(R11_SRC)/tests/scan/scan_check.py $(R11_FINAL_NETLIST) $(SCAN_CHAINS) --work $(R11_CHECKS)/scan \
		--threads $(CHECK_THREADS) || status=1; \
	python3 $(R11_SRC)/tests/xcheck/xcheck.py --netlist $(R11_FINAL_NETLIST) --work $(R11_CHECKS)/xcheck || status=1; \
	python3 $(R11_SRC)/tests/latency/latency_check.py --netlist $(R11_FINAL_NETLIST) --work $(R11_CHECKS)/latency \
		--threads $(CHECK_THREADS) || status=1; \
	$(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_r1_1 \
		CHECK_DB=$(abspath $(R11_RESULTS))/8_r1_1.odb CHECK_SPARES_IN_USE=$(R11_SPARES_IN_USE) || status=1; \
	$(MAKE) clock-report REPORT_WORK=$(R11_WORK) $(R11_REPORT) || status=1; \
	$(MAKE) reset-report REPORT_WORK=$(R11_WORK) $(R11_REPORT) RESET_SUMMARY=build/reports/r1_1/reset_report.txt \
		|| status=1; \
	$(MAKE) sram-hold REPORT_WORK=$(R11_WORK) $(R11_REPORT) || status=1; \
	$(MAKE) antenna-1.1 || status=1; \
	exit $$status

$(SIGNOFF_STATUS)/dtp_r1_1: $(R11_RESULTS)/8_r1_1.gds views-1.1 $(SIGNOFF_STATUS)/dtp FORCE
	mkdir -p $(@D)
	status=0; \
	$(MAKE) def-check DEF_CHECK=8_r1_1.def || status=1; \
	signoff run signoff/dtp_r1_1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	echo $$status > $@

signoff-1.1: $(SIGNOFF_STATUS)/dtp_r1_1
	status=$$(cat $<); \
	$(MAKE) worst-paths-1.1 || status=1; \
	$(MAKE) own-checks-1.1 || status=1; \
	exit $$status
