VIEW_DIR      ?= $(FLOW_BUILD)/views
VIEW_CHECKS   ?= build/views_check
VIEW_THREADS  ?= 4
FUNC_SCAN_SDC ?= constraints/galatea_msr_func_scan.sdc
STA           ?= sta
GDS_PYTHON    ?= $(or $(PYTHON_EXE),$(PYTHON))
TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LANE_RUN      ?= $(notdir $(FLOW_BUILD))

VIEW_ENV = $(STAGE_ENV) VIEW_DIR=$(VIEW_DIR) FUNC_SCAN_SDC=$(FUNC_SCAN_SDC) SHIFT_SDC=$(SHIFT_SDC)

.PHONY: views view-files timing-models timing-model-files check-views check-models check-model-cases lane-reports lane-reports-grt lane-report-cases lane-report-doc

# HAND-OFF VIEWS
# One session a view: the timing model of each corner, then the resolved SDC
# of each mode. The kit's extraction rules hold one corner, so one SPEF
# serves both timing corners.
views: gds
	$(MAKE) --no-print-directory view-files

# The views of a routed database already in FLOW_BUILD, with no flow stage
view-files: timing-model-files
	@mkdir -p $(VIEW_DIR) $(FLOW_LOGS)
	for view in func shift; do \
		$(VIEW_ENV) VIEW=$$view $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) \
			-log $(FLOW_LOGS)/7_views_$$view.log flow/views.tcl || exit 1; \
	done
	cp $(FLOW_BUILD)/6_final.gds $(VIEW_DIR)/galatea_msr.gds
	cp $(FLOW_BUILD)/6_final.v $(VIEW_DIR)/galatea_msr.v
	cp $(FLOW_BUILD)/6_final.spef $(VIEW_DIR)/galatea_msr.spef

# Each corner's session measures the arcs, and two Liberty files are written
# from them: the late arcs, read with -max, and the early ones, read with -min
timing-models: final
	$(MAKE) --no-print-directory timing-model-files

timing-model-files:
	@mkdir -p $(VIEW_DIR) $(FLOW_LOGS)
	for corner in slow fast; do \
		$(VIEW_ENV) VIEW=$$corner $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) \
			-log $(FLOW_LOGS)/7_views_$$corner.log flow/views.tcl || exit 1; \
		$(PYTHON) scripts/timing_model.py --skeleton $(FLOW_BUILD)/views_model_$$corner.lib \
			--arcs $(FLOW_BUILD)/views_arcs_$$corner.txt --library galatea_msr_$$corner \
			--max $(VIEW_DIR)/galatea_msr_$${corner}_max.lib --min $(VIEW_DIR)/galatea_msr_$${corner}_min.lib || exit 1; \
	done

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
	$(MAKE) --no-print-directory check-models || status=1; \
	exit $$status

# The block's own figures at each corner, on the hand-off SPEF, and each
# corner's pair of models timed against them in a top. The weak case drives
# every data input from an INVx1, which shows wire left behind a pin. There
# the models, whose arcs hold one value each, may read up to 5 ps better
# than the block, which the slower transition alone gave on release 1.1's
# buffered pins (4.0 ps at most); a pin with its buffer far from it read
# 9.3 ps better.
MODEL_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(VIEW_DIR)/galatea_msr.v WORK=$(VIEW_CHECKS) \
	$(STA) -exit -no_init scripts/check_views_liberty.tcl
MODEL_DRIVERS = :BUFx2_ASAP7_75t_L:0.01 _weak:INVx1_ASAP7_75t_L:5

check-models:
	@mkdir -p $(VIEW_CHECKS); status=0; \
	for corner in slow fast; do \
	for driver in $(MODEL_DRIVERS); do \
		name=$${corner}$${driver%%:*}; cell=$${driver#*:}; cell=$${cell%%:*}; \
		VIEW_DRIVER=$$cell PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD) VIEW_CORNER=$$corner \
			ODB=$(FLOW_BUILD)/6_final.odb SPEF=$(VIEW_DIR)/galatea_msr.spef VIEW_SDC=$(VIEW_DIR)/galatea_msr_func.sdc \
			FIGURES=$(VIEW_CHECKS)/block_$$name.tcl \
			$(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) scripts/check_views_block.tcl \
			> $(VIEW_CHECKS)/block_$$name.log 2>&1 || status=1; \
		VIEW_DRIVER=$$cell MODEL_OPTIMISM=$${driver##*:} VIEW_CORNER=$$corner MODEL_MAX=$(VIEW_DIR)/galatea_msr_$${corner}_max.lib \
			MODEL_MIN=$(VIEW_DIR)/galatea_msr_$${corner}_min.lib FIGURES=$(VIEW_CHECKS)/block_$$name.tcl \
			REPORT=$(VIEW_CHECKS)/liberty_$$name.rpt $(MODEL_CHECK) > $(VIEW_CHECKS)/liberty_$$name.log 2>&1 || status=1; \
		cat $(VIEW_CHECKS)/liberty_$$name.rpt 2>/dev/null || echo "timing model check: FAIL (no report for $$name)"; \
	done; \
	done; \
	exit $$status

# MODEL CHECK CASES
# Bad models that the model check must fail, on the figures of check-models:
# the slow pair against the fast block, the late model read for both sides
# (one arc serving hold, as write_timing_model gives), the east outputs'
# early arcs 3 ps later (optimistic, inside the tolerance) and 10 ps earlier
# (pessimistic, beyond it). The target fails if any case passes.
CASES = $(VIEW_CHECKS)/cases

check-model-cases:
	@rm -rf $(CASES); mkdir -p $(CASES); status=0; \
	for shift in later:3 earlier:-10; do \
		awk -v ps=$${shift#*:} '$$1 == "early" && $$2 ~ /^(pix_|evt_)/ { $$7 += ps } { print }' \
			$(FLOW_BUILD)/views_arcs_slow.txt > $(CASES)/arcs_$${shift%:*}.txt; \
		$(PYTHON) scripts/timing_model.py --skeleton $(FLOW_BUILD)/views_model_slow.lib \
			--arcs $(CASES)/arcs_$${shift%:*}.txt --library galatea_msr_slow \
			--max $(CASES)/$${shift%:*}_max.lib --min $(CASES)/$${shift%:*}_min.lib > /dev/null || status=1; \
	done; \
	run_case() { \
		name=$$1; figures=$$2; late=$$3; early=$$4; \
		VIEW_CORNER=slow MODEL_MAX=$$late MODEL_MIN=$$early FIGURES=$$figures REPORT=$(CASES)/$$name.rpt \
			$(MODEL_CHECK) > $(CASES)/$$name.log 2>&1; \
		result=$$?; \
		if [ $$result -eq 1 ] && grep -q "^timing model check: FAIL" $(CASES)/$$name.rpt; then \
			echo "case $$name: failed as it should, $$(tail -1 $(CASES)/$$name.rpt)"; \
		else \
			echo "case $$name: NOT FAILED (exit $$result)"; status=1; \
		fi; \
	}; \
	sed 's/corner fast/corner slow/' $(VIEW_CHECKS)/block_fast.tcl > $(CASES)/block_fast_as_slow.tcl; \
	run_case slow_on_fast $(CASES)/block_fast_as_slow.tcl $(VIEW_DIR)/galatea_msr_slow_max.lib $(VIEW_DIR)/galatea_msr_slow_min.lib; \
	sed 's/^library (galatea_msr_slow_max)/library (galatea_msr_slow_min)/' $(VIEW_DIR)/galatea_msr_slow_max.lib \
		> $(CASES)/late_as_min.lib; \
	run_case late_only $(VIEW_CHECKS)/block_slow.tcl $(VIEW_DIR)/galatea_msr_slow_max.lib $(CASES)/late_as_min.lib; \
	run_case early_later $(VIEW_CHECKS)/block_slow.tcl $(CASES)/later_max.lib $(CASES)/later_min.lib; \
	run_case early_earlier $(VIEW_CHECKS)/block_slow.tcl $(CASES)/earlier_max.lib $(CASES)/earlier_min.lib; \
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

# The lane report at global route, on the stored routes and the fitted RC
lane-reports-grt:
	$(MAKE) --no-print-directory lane-reports ODB=$(FLOW_BUILD)/5_1_grt.odb SPEF_SLOW=grt

# Two bad databases that the lane report must fail on its path check: a
# buffer added to one lane data path, and a port buffer resized
LANE_CASES = build/lane_cases

lane-report-cases:
	@rm -rf $(LANE_CASES); mkdir -p $(LANE_CASES); status=0; \
	for case in buffer resize; do \
		$(STAGE_ENV) ODB=$(ODB) CASE=$$case OUT=$(LANE_CASES)/$$case.odb $(OPENROAD) -exit -no_init \
			scripts/lane_report_case.tcl > $(LANE_CASES)/$${case}_db.log 2>&1 || { echo "case $$case: no database"; status=1; continue; }; \
		$(REPORT_ENV) ODB=$(LANE_CASES)/$$case.odb SPEF_SLOW= REPORT=$(LANE_CASES)/$$case.rpt \
			$(OPENROAD) -exit -no_init -threads $(REPORT_THREADS) scripts/lane_report.tcl > $(LANE_CASES)/$$case.log 2>&1; \
		result=$$?; \
		if [ $$result -eq 1 ] && grep -q "^lane report: FAIL.*lane paths" $(LANE_CASES)/$$case.rpt; then \
			echo "case $$case: failed as it should, $$(grep -m1 '^problem: path' $(LANE_CASES)/$$case.rpt)"; \
		else \
			echo "case $$case: NOT FAILED (exit $$result)"; status=1; \
		fi; \
	done; \
	exit $$status

# The document is written even when a lane misses a target, and says so
lane-report-doc:
	-$(MAKE) --no-print-directory lane-reports
	$(PYTHON) scripts/lane_report_rst.py --report $(REPORT_BASE)_lane_slow.rpt \
		--report $(REPORT_BASE)_lane_fast.rpt --run "$(LANE_RUN)" --out doc/lane_report.rst
