# ASSERTION RUNS
# The sign-off bench builds without --assert, so the RTL's assertions and the
# latency checks of tb/msr_latency_check.sv run here, on every case folder
# of the release generator (the grade's folders have their own runs).
# A case passes when the bench exits cleanly with BENCH PASS and the log holds
# no BENCH FAIL, %Error or failed assertion. Two runs on bad inputs must fail:
# scan_en pulsed high for one cycle, and the queue-wait limit lowered to one
# cycle on the sustained run.
TESTS_BUILD ?= build/tests
TESTS_JOBS  ?= 4
ASSERT_DIR  ?= $(TESTS_BUILD)/assert
ASSERT_TB   ?= tb/galatea_msr_tb.sv tb/msr_latency_check.sv
CASES_DIR   ?= tests/cases
TEST_CASES   = $(filter-out $(CASES_OWN),$(sort $(notdir $(wildcard $(CASES_DIR)/*))))

.PHONY: assertions assertions-build assertions-fail

$(ASSERT_DIR)/bench: $(RTL_SOURCES) $(wildcard rtl/models/*.sv) tb/kit_cells.sv $(ASSERT_TB)
	mkdir -p $(ASSERT_DIR)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-TIMESCALEMOD --top-module galatea_msr_tb -j $(TESTS_JOBS) \
		--Mdir $(ASSERT_DIR)/obj -o ../bench \
		rtl/models/*.sv tb/kit_cells.sv $(RTL_SOURCES) $(ASSERT_TB) > $(ASSERT_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(ASSERT_DIR)/build.log; exit 1; }

assertions-build: $(ASSERT_DIR)/bench

# A case folder that the bench cannot read fails like any other run.
assertions: $(ASSERT_DIR)/bench
	@test -n "$(TEST_CASES)" || { echo "no case folders in $(CASES_DIR)"; exit 1; }
	@status=0; \
	for name in $(TEST_CASES); do \
		log=$(ASSERT_DIR)/$$name.log; \
		$(ASSERT_DIR)/bench +test=$$name +cases=$(CASES_DIR)/ > $$log 2>&1; code=$$?; \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log \
			&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			echo "PASS  $$name"; \
		else \
			echo "FAIL  $$name (exit $$code): $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log)"; \
			status=1; \
		fi; \
	done; \
	grep -H '^latency check' $(ASSERT_DIR)/sustain.log $(ASSERT_DIR)/fill.log; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) assertions-fail || status=1; \
	exit $$status

assertions-fail: $(ASSERT_DIR)/bench
	@log=$(ASSERT_DIR)/fail_scan_en.log; \
	$(ASSERT_DIR)/bench +test=workload +cases=$(CASES_DIR)/ +scan_en_pulse=3000 > $$log 2>&1; \
	if grep -q '^BENCH FAIL scan_en not low' $$log; then \
		echo "PASS  scan_en pulse is caught: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	else \
		echo "FAIL  scan_en pulse was not caught, see $$log"; exit 1; \
	fi
	@log=$(ASSERT_DIR)/fail_queue_wait.log; \
	$(ASSERT_DIR)/bench +test=sustain +cases=$(CASES_DIR)/ +latency_wait_limit=1 > $$log 2>&1; \
	if grep -q 'waited 2 cycles in the queue, limit 1' $$log; then \
		echo "PASS  queue-wait limit of one cycle is caught: $$(grep -m 1 'waited' $$log)"; \
	else \
		echo "FAIL  queue-wait limit of one cycle was not caught, see $$log"; exit 1; \
	fi

# MUTANT PROOFS
# A surviving mutant that is argued to change no output is rebuilt from the
# RTL by a sed edit that makes the same netlist change as the sign-off's
# mutant (mutants.csv of a mutants run gives the change). The edited unit is
# compared with the original in a miter from an all-zero start with every
# input free, and ABC's dprove decides it within FORMAL_SECONDS. Arguments
# of run_mutant.sh: name, expected result, lines the edit must change, top,
# edit, files with the edited one last. The b_valid run is the bad input and
# must give a counterexample. Mutant 99 is kept as a run that must differ,
# because its edit inverts a bit of the count in every cycle.
FORMAL_DIR     := $(TESTS_BUILD)/formal
FORMAL_SECONDS ?= 1800
DECODER_FILES  := rtl/msr_pkg.sv rtl/msr_rs_decoder.sv rtl/msr_packet_buffer.sv rtl/msr_packet_decoder.sv
UNPACKER_FILES := rtl/msr_pkg.sv tb/kit_cells.sv rtl/msr_clock_gate.sv rtl/msr_unpacker.sv
MUTANT_90_EDIT := s/b_start  <= 1'b0;/b_start  <= 1'b1;/
B_VALID_EDIT   := s/b_valid  <= 1'b0;/b_valid  <= 1'b1;/
MUTANT_99_EDIT := s/now             <= '0;/now             <= 3'b010;/; \
                  s/now             <= now + 3'd1;/now             <= (now + 3'd1) ^ 3'b010;/

.PHONY: formal

formal:
	@status=0; export FORMAL_DIR=$(FORMAL_DIR) FORMAL_SECONDS=$(FORMAL_SECONDS); \
	tests/formal/run_mutant.sh mutant_90 equivalent 1 msr_packet_decoder \
		"$(MUTANT_90_EDIT)" $(DECODER_FILES) || status=1; \
	tests/formal/run_mutant.sh b_valid_reset different 1 msr_packet_decoder \
		"$(B_VALID_EDIT)" $(DECODER_FILES) || status=1; \
	FORMAL_GATED=1 tests/formal/run_mutant.sh mutant_99 different 2 msr_unpacker \
		"$(MUTANT_99_EDIT)" $(UNPACKER_FILES) || status=1; \
	exit $$status
