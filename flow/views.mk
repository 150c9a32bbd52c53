VIEW_DIR      ?= $(FLOW_BUILD)/views
VIEW_CHECKS   ?= build/views_check
VIEW_THREADS  ?= 4
FUNC_SCAN_SDC ?= constraints/galatea_msr_func_scan.sdc
STA           ?= sta
GDS_PYTHON    ?= $(or $(PYTHON_EXE),$(PYTHON))
TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LANE_RUN      ?= $(notdir $(FLOW_BUILD))

VIEW_ENV = $(STAGE_ENV) VIEW_DIR=$(VIEW_DIR) FUNC_SCAN_SDC=$(FUNC_SCAN_SDC) SHIFT_SDC=$(SHIFT_SDC)

.PHONY: views check-views lane-reports lane-report-doc

# HAND-OFF VIEWS
# One session a view: the timing model of each corner, then the resolved SDC
# of each mode. The kit's extraction rules hold one corner, so one SPEF
# serves both timing corners.
views: gds
	@mkdir -p $(VIEW_DIR) $(FLOW_LOGS)
	for view in slow fast func shift; do \
		$(VIEW_ENV) VIEW=$$view $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) \
			-log $(FLOW_LOGS)/7_views_$$view.log flow/views.tcl || exit 1; \
	done
	cp $(FLOW_BUILD)/6_final.gds $(VIEW_DIR)/galatea_msr.gds
	cp $(FLOW_BUILD)/6_final.v $(VIEW_DIR)/galatea_msr.v
	cp $(FLOW_BUILD)/6_final.spef $(VIEW_DIR)/galatea_msr.spef

# VIEW CHECKS
# Every check runs even when an earlier one failed, and the target fails if
# any did. The resolved SDCs are timed against the source constraints on the
# hand-off netlist and SPEF.
check-views:
	@rm -rf $(VIEW_CHECKS); mkdir -p $(VIEW_CHECKS); status=0; \
	$(OPENROAD) -exit -no_init -python scripts/check_views_lef.py --odb $(FLOW_BUILD)/6_final.odb \
		--lef $(VIEW_DIR)/galatea_msr.lef --tech-lef $(TECH_LEF) || status=1; \
	$(GDS_PYTHON) scripts/check_views_gds.py --gds $(VIEW_DIR)/galatea_msr.gds --lef $(VIEW_DIR)/galatea_msr.lef || status=1; \
	for mode in func shift; do \
		sources="$(FUNC_SDC) $(FUNC_SCAN_SDC)"; [ $$mode = shift ] && sources="$(SHIFT_SDC)"; \
		SDC_ENV="PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(VIEW_DIR)/galatea_msr.v \
			SPEF=$(VIEW_DIR)/galatea_msr.spef LEF=$(VIEW_DIR)/galatea_msr.lef"; \
		env $$SDC_ENV SDC="$$sources" FIGURES=$(VIEW_CHECKS)/sdc_$${mode}_source.txt \
			$(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) scripts/check_views_sdc.tcl \
			> $(VIEW_CHECKS)/sdc_$${mode}_source.log 2>&1 || status=1; \
		env $$SDC_ENV SDC=$(VIEW_DIR)/galatea_msr_$$mode.sdc FIGURES=$(VIEW_CHECKS)/sdc_$$mode.txt \
			REFERENCE=$(VIEW_CHECKS)/sdc_$${mode}_source.txt \
			$(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) scripts/check_views_sdc.tcl \
			> $(VIEW_CHECKS)/sdc_$$mode.log 2>&1 || status=1; \
		grep -h "^PASS\|^FAIL\|CHECK" $(VIEW_CHECKS)/sdc_$${mode}_source.log $(VIEW_CHECKS)/sdc_$$mode.log; \
	done; \
	for corner in slow fast; do \
		PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) VIEW_CORNER=$$corner ODB=$(FLOW_BUILD)/6_final.odb \
			SPEF=$(VIEW_DIR)/galatea_msr.spef VIEW_SDC=$(VIEW_DIR)/galatea_msr_func.sdc \
			FIGURES=$(VIEW_CHECKS)/block_$$corner.tcl \
			$(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) scripts/check_views_block.tcl \
			> $(VIEW_CHECKS)/block_$$corner.log 2>&1 || status=1; \
		PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$$corner LIBERTY=$(VIEW_DIR)/galatea_msr_$$corner.lib \
			NETLIST=$(VIEW_DIR)/galatea_msr.v FIGURES=$(VIEW_CHECKS)/block_$$corner.tcl \
			REPORT=$(VIEW_CHECKS)/liberty_$$corner.rpt WORK=$(VIEW_CHECKS) \
			$(STA) -exit -no_init scripts/check_views_liberty.tcl > $(VIEW_CHECKS)/liberty_$$corner.log 2>&1 || status=1; \
		cat $(VIEW_CHECKS)/liberty_$$corner.rpt 2>/dev/null || echo "timing model check: FAIL (no report for $$corner)"; \
	done; \
	exit $$status

# LANE REPORTS
# One session a corner, from the routed database and its SPEF
lane-reports:
	rm -f $(REPORT_BASE)_lane_slow.rpt $(REPORT_BASE)_lane_fast.rpt
	status=0; \
	for corner in slow fast; do \
		$(REPORT_ENV) REPORT_CORNER=$$corner REPORT=$(REPORT_BASE)_lane_$$corner.rpt \
			$(OPENROAD) -exit -no_init -threads $(REPORT_THREADS) scripts/lane_report.tcl || status=1; \
	done; \
	exit $$status

# The document is written even when a lane misses a target, and says so
lane-report-doc:
	-$(MAKE) --no-print-directory lane-reports
	$(PYTHON) scripts/lane_report_rst.py --report $(REPORT_BASE)_lane_slow.rpt \
		--report $(REPORT_BASE)_lane_fast.rpt --run "$(LANE_RUN)" --out doc/lane_report.rst
