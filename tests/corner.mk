# CORNER CASES
# tests/gen_corner_cases.py writes the corner cases of the aligner, the packet
# decoder and the AHB handshake with the release's patched generator into
# tests/cases/corner, and with the grade's at 800 ps into
# tests/cases/g1250_corner.
CORNER_CASES       := tests/cases/corner
CORNER_GRADE_CASES := tests/cases/g1250_corner
CORNER_GENERATOR   := build/src/tests/gen_cases.py
CORNER_GRADE_GEN   := build/g1250/src/tests/gen_cases.py
CORNER_GRADE_PS    := 800
CORNER_WRITE        = $(PYTHON) tests/gen_corner_cases.py --generator $(CORNER_GENERATOR) --out
CORNER_GRADE_WRITE  = $(PYTHON) tests/gen_corner_cases.py --generator $(CORNER_GRADE_GEN) \
	--cclk-ps $(CORNER_GRADE_PS) --out

.PHONY: cases-corner check-cases-corner assertions-corner

cases-corner: src grade-src
	$(CORNER_WRITE) $(CORNER_CASES)
	$(CORNER_GRADE_WRITE) $(CORNER_GRADE_CASES)

check-cases-corner: src grade-src
	rm -rf $(CASES_BUILD)_corner $(CASES_BUILD)_g1250_corner
	$(CORNER_WRITE) $(CASES_BUILD)_corner
	$(CORNER_GRADE_WRITE) $(CASES_BUILD)_g1250_corner
	diff -r $(CORNER_CASES) $(CASES_BUILD)_corner
	diff -r $(CORNER_GRADE_CASES) $(CASES_BUILD)_g1250_corner

# ASSERTION RUNS WITH THE RESPONSE CHECK
# The release's bench with tb/msr_response_check.sv runs the corner cases of
# both clocks and the release's cases, judged like the assertion runs of
# tests/tests.mk. Each answerreset run must hold an answer across a core
# reset, and with +response_check_fault it must fail.
CORNER_DIR     = $(TESTS_BUILD)/assert_corner
CORNER_TB     := build/src/tb/galatea_msr_tb.sv build/src/tb/msr_latency_check.sv tb/msr_response_check.sv
CORNER_FOLDERS = $(CORNER_CASES) $(CORNER_GRADE_CASES) build/src/tests/cases

$(CORNER_DIR)/bench: $(RTL_SOURCES) $(wildcard rtl/models/*.sv) tb/kit_cells.sv $(CORNER_TB)
	mkdir -p $(CORNER_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-TIMESCALEMOD --top-module galatea_msr_tb -j $(TESTS_JOBS) \
		--Mdir $(CORNER_DIR)/obj -o ../bench \
		rtl/models/*.sv tb/kit_cells.sv $(RTL_SOURCES) $(CORNER_TB) > $(CORNER_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(CORNER_DIR)/build.log; exit 1; }

# A case folder holds script.txt. The release's copy of tests/cases holds the
# corner folders too, which run from their own place.
assertions-corner: src
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CORNER_DIR)/bench
	@status=0; \
	for folder in $(CORNER_FOLDERS); do \
		count=0; \
		for script in $$folder/*/script.txt; do \
			test -f $$script || continue; \
			name=$$(basename $$(dirname $$script)); \
			case $$name in corner|g1250_corner) continue ;; esac; \
			count=$$((count + 1)); \
			log=$(CORNER_DIR)/$$(echo $$folder | tr / _)_$$name.log; \
			$(CORNER_DIR)/bench +test=$$name +cases=$$folder/ > $$log 2>&1; code=$$?; \
			if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log \
				&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
				echo "PASS  $$folder/$$name: $$(grep -m 1 '^response check' $$log)"; \
			else \
				echo "FAIL  $$folder/$$name (exit $$code): $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log)"; \
				status=1; \
			fi; \
		done; \
		test $$count -gt 0 || { echo "FAIL  no case folders in $$folder"; status=1; }; \
	done; \
	for folder in $(CORNER_CASES) $(CORNER_GRADE_CASES); do \
		log=$(CORNER_DIR)/$$(echo $$folder | tr / _)_answerreset.log; \
		across=$$(sed -n 's/^response check: .*, \([0-9]*\) of these with a core reset in between$$/\1/p' $$log); \
		if [ -n "$$across" ] && [ $$across -gt 0 ]; then \
			echo "PASS  $$folder/answerreset has $$across answers with a core reset before their decision"; \
		else \
			echo "FAIL  $$folder/answerreset has no answer with a core reset before its decision"; status=1; \
		fi; \
	done; \
	log=$(CORNER_DIR)/fail_response.log; \
	$(CORNER_DIR)/bench +test=answerreset +cases=$(CORNER_CASES)/ +response_check_fault > $$log 2>&1; code=$$?; \
	if [ $$code -ne 0 ] && grep -q '%Error.*response check: response changed' $$log; then \
		echo "PASS  injected response change is caught: $$(grep -m 1 '%Error' $$log)"; \
	else \
		echo "FAIL  injected response change was not caught (exit $$code), see $$log"; status=1; \
	fi; \
	exit $$status
