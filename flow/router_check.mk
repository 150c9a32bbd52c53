ROUTER_CHECK_STAGES  ?= 5_2_route_unfilled 5_route 6_eco 6_final
ROUTER_CHECK_FINAL   ?= 6_final
ROUTER_CHECK_TILE    ?= 32
ROUTER_CHECK_THREADS ?= 4
ROUTER_CHECK_REUSE   ?= 0
ROUTER_CHECK_DIR      = $(FLOW_BUILD)/reports/router_check

.PHONY: router-check check-router-check check-router-summary

# ROUTER CHECK
# check_drc in a fresh session on each stage database, from the router's own
# output to the final database. Every listed database must be present. The
# target fails if a stage cannot be checked or if the final one has markers.
# ROUTER_CHECK_FINAL= checks the listed stages without that verdict.
router-check:
	@test -n "$(strip $(ROUTER_CHECK_STAGES))" || { echo "router check: ROUTER_CHECK_STAGES is empty"; exit 1; }
	@missing=0; for stage in $(ROUTER_CHECK_STAGES); do \
		test -f $(FLOW_BUILD)/$$stage.odb || { echo "router check: $(FLOW_BUILD)/$$stage.odb is missing"; missing=1; }; \
	done; exit $$missing
	@mkdir -p $(ROUTER_CHECK_DIR) $(FLOW_LOGS)
	@status=0; for stage in $(ROUTER_CHECK_STAGES); do \
		rm -f $(ROUTER_CHECK_DIR)/$$stage.txt $(ROUTER_CHECK_DIR)/$$stage.json $(ROUTER_CHECK_DIR)/$$stage.rpt; \
		ROUTER_CHECK_ODB=$(FLOW_BUILD)/$$stage.odb ROUTER_CHECK_OUT=$(ROUTER_CHECK_DIR)/$$stage \
			ROUTER_CHECK_TILE=$(ROUTER_CHECK_TILE) ROUTER_CHECK_REUSE=$(ROUTER_CHECK_REUSE) \
			$(OPENROAD) -exit -no_init -threads $(ROUTER_CHECK_THREADS) flow/router_check.tcl \
			> $(FLOW_LOGS)/router_check_$$stage.log 2>&1; \
		if [ $$? -ne 0 ] || [ ! -f $(ROUTER_CHECK_DIR)/$$stage.json ]; then \
			echo "router check: $$stage did not complete, see $(FLOW_LOGS)/router_check_$$stage.log"; \
			grep -m1 -E "^Error|\[ERROR" $(FLOW_LOGS)/router_check_$$stage.log; status=1; continue; \
		fi; \
		tail -1 $(ROUTER_CHECK_DIR)/$$stage.txt; \
	done; \
	$(PYTHON) scripts/router_check_summary.py --final "$(ROUTER_CHECK_FINAL)" --out $(ROUTER_CHECK_DIR)/summary.rst \
		$(foreach stage,$(ROUTER_CHECK_STAGES),$(ROUTER_CHECK_DIR)/$(stage).json) > $(ROUTER_CHECK_DIR)/summary.log || status=1; \
	tail -1 $(ROUTER_CHECK_DIR)/summary.log; exit $$status

# ROUTER CHECK TESTS
# check-router-check needs one routed ASAP7 database in ROUTER_CHECK_TEST_DB
# (the final database of ORFS's gcd takes a few minutes to build). The
# database is used as it is for the earlier stage and with the shapes of
# tests/cases/router_check/make_bad_db.tcl for the final stage.
ROUTER_CHECK_TEST_DB  ?=
ROUTER_CHECK_TEST_DIR ?= $(CASES_BUILD)/router_check
ROUTER_CHECK_TEST_RUN  = $(MAKE) --no-print-directory router-check FLOW_BUILD=$(ROUTER_CHECK_TEST_DIR)/flow \
	ROUTER_CHECK_THREADS=$(ROUTER_CHECK_THREADS)

check-router-check:
	@test -f "$(ROUTER_CHECK_TEST_DB)" || { echo "router check test: ROUTER_CHECK_TEST_DB names no database"; exit 1; }
	@rm -rf $(ROUTER_CHECK_TEST_DIR) && mkdir -p $(ROUTER_CHECK_TEST_DIR)/flow
	@cp $(ROUTER_CHECK_TEST_DB) $(ROUTER_CHECK_TEST_DIR)/flow/5_route.odb
	@BAD_DB_IN=$(ROUTER_CHECK_TEST_DB) BAD_DB_OUT=$(ROUTER_CHECK_TEST_DIR)/flow/6_final.odb \
		$(OPENROAD) -exit -no_init tests/cases/router_check/make_bad_db.tcl > $(ROUTER_CHECK_TEST_DIR)/make_bad_db.log 2>&1 \
		|| { echo "router check test: make_bad_db.tcl failed"; exit 1; }

	@# whole die against small tiles
	@$(ROUTER_CHECK_TEST_RUN) ROUTER_CHECK_STAGES=6_final ROUTER_CHECK_FINAL= ROUTER_CHECK_TILE=1000 \
		> $(ROUTER_CHECK_TEST_DIR)/whole.log 2>&1 || { echo "router check test: whole-die run failed"; exit 1; }
	@cp $(ROUTER_CHECK_TEST_DIR)/flow/reports/router_check/6_final.rpt $(ROUTER_CHECK_TEST_DIR)/whole.rpt
	@$(ROUTER_CHECK_TEST_RUN) ROUTER_CHECK_STAGES="5_route 6_final" ROUTER_CHECK_TILE=2 \
		> $(ROUTER_CHECK_TEST_DIR)/tiled.log 2>&1 && { echo "router check test: a final stage with markers passed"; exit 1; }; \
	grep -q "FAIL, 6_final has" $(ROUTER_CHECK_TEST_DIR)/tiled.log || { echo "router check test: no marker verdict"; exit 1; }
	@grep -q "^tiles *[2-9] by [2-9]" $(ROUTER_CHECK_TEST_DIR)/flow/reports/router_check/6_final.txt \
		|| { echo "router check test: ROUTER_CHECK_TILE=2 did not split the die"; exit 1; }
	@cmp -s $(ROUTER_CHECK_TEST_DIR)/whole.rpt $(ROUTER_CHECK_TEST_DIR)/flow/reports/router_check/6_final.rpt \
		|| { echo "router check test: tiled and whole-die markers differ"; exit 1; }
	@$(PYTHON) -c "import json, sys; \
		good, bad = (json.load(open('$(ROUTER_CHECK_TEST_DIR)/flow/reports/router_check/' + s + '.json')) for s in ('5_route', '6_final')); \
		classes = {c for key in bad['by_classes'] for c in key.split('/')}; \
		missed = {'supply', 'special', 'obstruction'} - classes; \
		sys.exit(f'router check test: no {sorted(missed)} markers in the bad database' if missed else \
			None if bad['markers'] > good['markers'] else 'router check test: bad database has no extra markers')"

	@# missing database and unreadable tile report
	@$(ROUTER_CHECK_TEST_RUN) ROUTER_CHECK_STAGES="5_route 6_eco 6_final" ROUTER_CHECK_FINAL= \
		> $(ROUTER_CHECK_TEST_DIR)/missing.log 2>&1 && { echo "router check test: a missing database passed"; exit 1; }; \
	grep -q "6_eco.odb is missing" $(ROUTER_CHECK_TEST_DIR)/missing.log || { echo "router check test: no missing-database message"; exit 1; }
	@report=$$(grep -l "^violation type" $(ROUTER_CHECK_TEST_DIR)/flow/reports/router_check/6_final_tiles/*.rpt | head -1); \
	test -n "$$report" && sed -i '2s/srcs:/sources:/' $$report || { echo "router check test: no tile report to corrupt"; exit 1; }
	@$(ROUTER_CHECK_TEST_RUN) ROUTER_CHECK_STAGES=6_final ROUTER_CHECK_FINAL= ROUTER_CHECK_TILE=2 ROUTER_CHECK_REUSE=1 \
		> $(ROUTER_CHECK_TEST_DIR)/corrupt.log 2>&1 && { echo "router check test: an unreadable tile report passed"; exit 1; }; \
	grep -q "is not a source list" $(ROUTER_CHECK_TEST_DIR)/corrupt.log || { echo "router check test: no parse error"; exit 1; }
	@echo "router check test: PASS, bad final stage, missing database and unreadable tile report all failed, tiled equals whole die"

check-router-summary:
	@$(PYTHON) scripts/router_check_summary.py --self-test
