# CASES AND BENCH OF THE GRADE
# Release 1.3's generator with grade/tests.patch writes the grade's cases at
# cclk 800 ps into tests/cases/g1250. The release's runs that set their own
# cclk keep it.
GRADE_SRC   = $(GRADE_BUILD)/src
GRADE_CASES := tests/cases/g1250

# eco-src copies tests/, so its tree holds a copy of the grade's cases, which
# are left out here.
GRADE_SRC_INPUTS = grade/tests.patch \
	$$(find $(addprefix $(ECO_SRC)/,$(ECO_SOURCES)) -type f -not -path '*/cases/g1250/*' | sort)

.PHONY: grade-src cases-1250 check-cases-1250 bench-1250 assertions-1250

grade-src: eco-src
	$(call stage,grade_src,$(GRADE_SRC_INPUTS),$(GRADE_SRC)/design.done,\
		rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC) && \
		cp -r $(addprefix $(ECO_SRC)/,$(ECO_SOURCES)) $(GRADE_SRC)/ && \
		rm -rf $(GRADE_SRC)/tests/cases/g1250 && \
		patch -s -p1 -d $(GRADE_SRC) < grade/tests.patch && \
		touch $(GRADE_SRC)/design.done)

cases-1250: grade-src
	cd $(GRADE_SRC) && $(PYTHON) tests/gen_cases.py --cclk-ps $(GRADE_PERIOD_PS) --out $(abspath $(GRADE_CASES))

# The committed cases must be what the patched generator writes, and must
# differ from release 1.3's only in the clock steps and the two clear leads.
# At its default period the patched generator still writes release 1.3's.
check-cases-1250: grade-src
	rm -rf $(CASES_BUILD)_1250 $(CASES_BUILD)_1250_base
	cd $(GRADE_SRC) && $(PYTHON) tests/gen_cases.py --cclk-ps $(GRADE_PERIOD_PS) --out $(abspath $(CASES_BUILD))_1250
	diff -r $(GRADE_CASES) $(CASES_BUILD)_1250
	cd $(GRADE_SRC) && $(PYTHON) tests/gen_cases.py --out $(abspath $(CASES_BUILD))_1250_base
	diff -r $(CASES_DIFF_X) $(ECO_SRC)/tests/cases $(CASES_BUILD)_1250_base
	$(PYTHON) grade/check_cases_diff.py --self-test --base $(ECO_SRC)/tests/cases --grade $(GRADE_CASES) --exclude $(CASES_OWN)

bench-1250: eco-src
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_1250 -j 4

# Release 1.3's assertion runs on the grade's cases
assertions-1250: eco-src
	$(MAKE) --no-print-directory assertions RTL_SOURCES="$(addprefix $(ECO_SRC)/,$(RTL_SOURCES))" \
		ASSERT_TB="$(ECO_SRC)/tb/galatea_msr_tb.sv $(ECO_SRC)/tb/msr_latency_check.sv" \
		ASSERT_DIR=$(TESTS_BUILD)/assert_1250 CASES_DIR=$(GRADE_CASES)
