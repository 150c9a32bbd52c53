# CASES AND BENCH OF THE GRADE
# The release's generator with grade/tests.patch writes the grade's cases at
# cclk 800 ps into tests/cases/g1250. The release's runs that set their own
# cclk keep it.
GRADE_SRC   = $(GRADE_BUILD)/src
GRADE_CASES := tests/cases/g1250
GRADE_STRESS := tests/cases/g1250_stress

# src copies tests/, so its tree holds a copy of the grade's cases, which
# are left out here.
GRADE_SRC_INPUTS = grade/tests.patch \
	$$(find $(addprefix $(SRC_BUILD)/,$(SRC_SOURCES)) -type f -not -path '*/cases/g1250/*' \
		-not -path '*/cases/g1250_stress/*' | sort)

.PHONY: grade-src cases-1250 check-cases-1250 bench-1250 assertions-1250

grade-src: src
	$(call stage,grade_src,$(GRADE_SRC_INPUTS),$(GRADE_SRC)/design.done,\
		rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC) && \
		cp -r $(addprefix $(SRC_BUILD)/,$(SRC_SOURCES)) $(GRADE_SRC)/ && \
		rm -rf $(GRADE_SRC)/tests/cases/g1250 $(GRADE_SRC)/tests/cases/g1250_stress && \
		patch -s -p1 -d $(GRADE_SRC) < grade/tests.patch && \
		touch $(GRADE_SRC)/design.done)

cases-1250: grade-src
	cd $(GRADE_SRC) && $(PYTHON) tests/gen_cases.py --cclk-ps $(GRADE_PERIOD_PS) --out $(abspath $(GRADE_CASES))
	$(PYTHON) grade/gen_stress_cases.py --generator $(GRADE_SRC)/tests/gen_cases.py --out $(GRADE_STRESS)

# The committed cases must be what the patched generator writes, and must
# differ from the release's only in the clock steps and the two clear leads.
# At its default period the patched generator still writes the release's.
check-cases-1250: grade-src
	rm -rf $(CASES_BUILD)_1250 $(CASES_BUILD)_1250_base
	cd $(GRADE_SRC) && $(PYTHON) tests/gen_cases.py --cclk-ps $(GRADE_PERIOD_PS) --out $(abspath $(CASES_BUILD))_1250
	diff -r $(GRADE_CASES) $(CASES_BUILD)_1250
	cd $(GRADE_SRC) && $(PYTHON) tests/gen_cases.py --out $(abspath $(CASES_BUILD))_1250_base
	diff -r $(CASES_DIFF_X) $(SRC_BUILD)/tests/cases $(CASES_BUILD)_1250_base
	$(PYTHON) grade/check_cases_diff.py --self-test --base $(SRC_BUILD)/tests/cases --grade $(GRADE_CASES) --exclude $(CASES_OWN)
	rm -rf $(CASES_BUILD)_1250_stress
	$(PYTHON) grade/gen_stress_cases.py --generator $(GRADE_SRC)/tests/gen_cases.py --out $(CASES_BUILD)_1250_stress
	diff -r $(GRADE_STRESS) $(CASES_BUILD)_1250_stress

bench-1250: src
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_1250 -j $(SIGNOFF_JOBS)

# The release's assertion runs on the grade's cases, then on its stress
# cases with the same bench
assertions-1250: src
	@status=0; \
	$(MAKE) --no-print-directory assertions RTL_SOURCES="$(RTL_SOURCES)" \
		ASSERT_TB="$(SRC_BUILD)/tb/galatea_msr_tb.sv $(SRC_BUILD)/tb/msr_latency_check.sv" \
		ASSERT_DIR=$(TESTS_BUILD)/assert_1250 CASES_DIR=$(GRADE_CASES) || status=1; \
	names="$(notdir $(wildcard $(GRADE_STRESS)/*))"; \
	test -n "$$names" || { echo "FAIL  no case folders in $(GRADE_STRESS)"; exit 1; }; \
	for name in $$names; do \
		log=$(TESTS_BUILD)/assert_1250/stress_$$name.log; \
		$(TESTS_BUILD)/assert_1250/bench +test=$$name +cases=$(GRADE_STRESS)/ > $$log 2>&1; code=$$?; \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			echo "PASS  stress $$name"; \
		else \
			echo "FAIL  stress $$name (exit $$code): $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

# What the stress cases reach, against the release's packets and sustain runs
# at 889 ps and the grade's at 800 ps: read turns on a packet store, cycles
# with entries waiting behind an unwritten buffer head, credit waits and lane
# FIFO occupancy (grade/stress_probe.sv). A run that fails its bench fails
# the target.
PROBE_DIR = $(TESTS_BUILD)/probe_1250
PROBE_RUNS = packets:$(SRC_BUILD)/tests/cases packets:$(GRADE_CASES) sustain:$(SRC_BUILD)/tests/cases \
	sustain:$(GRADE_CASES) turns:$(GRADE_STRESS) credit:$(GRADE_STRESS)

.PHONY: probe-1250
probe-1250: src
	mkdir -p $(PROBE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-TIMESCALEMOD --top-module galatea_msr_tb -j $(TESTS_JOBS) \
		--Mdir $(PROBE_DIR)/obj -o ../bench \
		rtl/models/*.sv tb/kit_cells.sv $(RTL_SOURCES) \
		$(SRC_BUILD)/tb/galatea_msr_tb.sv grade/stress_probe.sv > $(PROBE_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(PROBE_DIR)/build.log; exit 1; }
	@status=0; \
	for run in $(PROBE_RUNS); do \
		name=$${run%%:*}; cases=$${run#*:}; log=$(PROBE_DIR)/$$name.$$(echo $$cases | tr / _).log; \
		$(PROBE_DIR)/bench +test=$$name +cases=$$cases/ > $$log 2>&1; \
		grep -q '^BENCH PASS' $$log || { echo "FAIL  $$name on $$cases"; status=1; }; \
		echo "== $$name on $$cases"; grep '^PROBE' $$log | sed 's/galatea_msr_tb\.dut\.//; s/\.u_probe_[a-z]*//'; \
	done; exit $$status
