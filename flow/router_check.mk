ROUTER_CHECK_STAGES  ?= 5_2_route_unfilled 5_route 6_eco 6_final
ROUTER_CHECK_FINAL   ?= 6_final
ROUTER_CHECK_TILE    ?= 32
ROUTER_CHECK_THREADS ?= 4
ROUTER_CHECK_REUSE   ?= 0
ROUTER_CHECK_CONFIRM ?= 1
ROUTER_CHECK_CONFIRM_MARGIN ?= 0.05
ROUTER_CHECK_CONFIRM_GAP    ?= 1.0
ROUTER_CHECK_CONFIRM_BOX    ?= 3.0
ROUTER_CHECK_CONFIRM_LIMIT  ?= 500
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
			ROUTER_CHECK_CONFIRM=$(ROUTER_CHECK_CONFIRM) ROUTER_CHECK_CONFIRM_MARGIN=$(ROUTER_CHECK_CONFIRM_MARGIN) \
			ROUTER_CHECK_CONFIRM_GAP=$(ROUTER_CHECK_CONFIRM_GAP) ROUTER_CHECK_CONFIRM_BOX=$(ROUTER_CHECK_CONFIRM_BOX) \
			ROUTER_CHECK_CONFIRM_LIMIT=$(ROUTER_CHECK_CONFIRM_LIMIT) \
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
# tests/cases/router_check/make_bad_db.tcl for the final stage. The router's
# own output is expected to have no confirmed markers, and every marker that
# the added shapes cause is expected to be confirmed.
ROUTER_CHECK_TEST_DB  ?=
ROUTER_CHECK_TEST_DIR ?= $(CASES_BUILD)/router_check
ROUTER_CHECK_TEST_RUN  = $(MAKE) --no-print-directory router-check FLOW_BUILD=$(ROUTER_CHECK_TEST_DIR)/flow \
	ROUTER_CHECK_THREADS=$(ROUTER_CHECK_THREADS)
ROUTER_CHECK_TEST_OUT  = $(ROUTER_CHECK_TEST_DIR)/flow/reports/router_check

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
	@cp $(ROUTER_CHECK_TEST_OUT)/6_final.rpt $(ROUTER_CHECK_TEST_DIR)/whole.rpt
	@cp $(ROUTER_CHECK_TEST_OUT)/6_final.json $(ROUTER_CHECK_TEST_DIR)/whole.json
	@$(ROUTER_CHECK_TEST_RUN) ROUTER_CHECK_STAGES="5_route 6_final" ROUTER_CHECK_TILE=2 \
		> $(ROUTER_CHECK_TEST_DIR)/tiled.log 2>&1 && { echo "router check test: a final stage with markers passed"; exit 1; }; \
	grep -q "FAIL, 6_final has [1-9][0-9]* confirmed markers" $(ROUTER_CHECK_TEST_DIR)/tiled.log \
		|| { echo "router check test: no marker verdict"; exit 1; }
	@cp $(ROUTER_CHECK_TEST_OUT)/5_route.json $(ROUTER_CHECK_TEST_DIR)/route.json
	@cp $(ROUTER_CHECK_TEST_OUT)/6_final.json $(ROUTER_CHECK_TEST_DIR)/tiled.json
	@grep -q "^tiles *[2-9] by [2-9]" $(ROUTER_CHECK_TEST_OUT)/6_final.txt \
		|| { echo "router check test: ROUTER_CHECK_TILE=2 did not split the die"; exit 1; }
	@cmp -s $(ROUTER_CHECK_TEST_DIR)/whole.rpt $(ROUTER_CHECK_TEST_OUT)/6_final.rpt \
		|| { echo "router check test: tiled and whole-die markers differ"; exit 1; }
	@$(PYTHON) -c "import json, sys; \
		good, bad = (json.load(open('$(ROUTER_CHECK_TEST_DIR)/' + s + '.json')) for s in ('route', 'tiled')); \
		whole = json.load(open('$(ROUTER_CHECK_TEST_DIR)/whole.json')); \
		classes = {c for key in bad['confirmed_by_classes'] for c in key.split('/')}; \
		missed = {'supply', 'special', 'obstruction'} - classes; \
		marks = lambda figures: sorted((m['type'], m['layer'], m['box']) for m in figures['unconfirmed_markers']); \
		sys.exit(f'router check test: no confirmed {sorted(missed)} markers in the bad database' if missed else \
			'router check test: confirmation did not run' if not (good['confirmation'] and bad['confirmation']) else \
			f'router check test: {good[\"confirmed\"]} confirmed markers on the router output' if good['confirmed'] else \
			'router check test: bad database has no extra confirmed markers' if bad['confirmed'] <= good['confirmed'] else \
			'router check test: an added shape left an unconfirmed marker' if marks(bad) != marks(good) else \
			'router check test: tiled and whole-die confirmation differ' if whole['confirmed'] != bad['confirmed'] else None)"

	@# artifacts only, with and without confirmation
	@$(ROUTER_CHECK_TEST_RUN) ROUTER_CHECK_STAGES=5_route ROUTER_CHECK_FINAL=5_route ROUTER_CHECK_TILE=2 ROUTER_CHECK_REUSE=1 \
		> $(ROUTER_CHECK_TEST_DIR)/artifacts.log 2>&1 || { echo "router check test: the router output failed"; exit 1; }; \
	grep -q "PASS, 5_route has no confirmed markers" $(ROUTER_CHECK_TEST_DIR)/artifacts.log \
		|| { echo "router check test: no pass verdict on the router output"; exit 1; }
	@$(ROUTER_CHECK_TEST_RUN) ROUTER_CHECK_STAGES=5_route ROUTER_CHECK_FINAL=5_route ROUTER_CHECK_TILE=2 ROUTER_CHECK_REUSE=1 \
		ROUTER_CHECK_CONFIRM=0 > $(ROUTER_CHECK_TEST_DIR)/unconfirmed.log 2>&1; \
	$(PYTHON) -c "import json, sys; \
		figures = json.load(open('$(ROUTER_CHECK_TEST_OUT)/5_route.json')); \
		sys.exit('router check test: ROUTER_CHECK_CONFIRM=0 still confirmed' if figures['confirmation'] else \
			'router check test: ROUTER_CHECK_CONFIRM=0 did not count every marker' if figures['confirmed'] != figures['markers'] else \
			'router check test: verdict without confirmation ignores markers' if ($$? != 0) != (figures['markers'] > 0) else None)"

	@# missing database, unreadable confirmation and tile reports
	@$(ROUTER_CHECK_TEST_RUN) ROUTER_CHECK_STAGES="5_route 6_eco 6_final" ROUTER_CHECK_FINAL= \
		> $(ROUTER_CHECK_TEST_DIR)/missing.log 2>&1 && { echo "router check test: a missing database passed"; exit 1; }; \
	grep -q "6_eco.odb is missing" $(ROUTER_CHECK_TEST_DIR)/missing.log || { echo "router check test: no missing-database message"; exit 1; }
	@report=$$(grep -l "^violation type" $(ROUTER_CHECK_TEST_OUT)/6_final_confirm/*.rpt | head -1); \
	test -n "$$report" && sed -i '2s/srcs:/sources:/' $$report || { echo "router check test: no confirmation report to corrupt"; exit 1; }
	@$(ROUTER_CHECK_TEST_RUN) ROUTER_CHECK_STAGES=6_final ROUTER_CHECK_FINAL= ROUTER_CHECK_TILE=2 ROUTER_CHECK_REUSE=1 \
		> $(ROUTER_CHECK_TEST_DIR)/confirm_corrupt.log 2>&1 && { echo "router check test: an unreadable confirmation report passed"; exit 1; }; \
	grep -q "6_final_confirm/box_[0-9]*.rpt line 2 is not a source list" $(ROUTER_CHECK_TEST_DIR)/confirm_corrupt.log \
		|| { echo "router check test: no confirmation parse error"; exit 1; }
	@rm -f $(ROUTER_CHECK_TEST_OUT)/5_route_confirm/box_0.rpt
	@$(ROUTER_CHECK_TEST_RUN) ROUTER_CHECK_STAGES=5_route ROUTER_CHECK_FINAL=5_route ROUTER_CHECK_TILE=2 ROUTER_CHECK_REUSE=1 \
		> $(ROUTER_CHECK_TEST_DIR)/confirm_missing.log 2>&1 && { echo "router check test: a missing confirmation report passed"; exit 1; }; \
	grep -q "cannot read report .*5_route_confirm/box_0.rpt" $(ROUTER_CHECK_TEST_DIR)/confirm_missing.log \
		|| { echo "router check test: no missing confirmation report message"; exit 1; }
	@report=$$(grep -l "^violation type" $(ROUTER_CHECK_TEST_OUT)/6_final_tiles/*.rpt | head -1); \
	test -n "$$report" && sed -i '2s/srcs:/sources:/' $$report || { echo "router check test: no tile report to corrupt"; exit 1; }
	@$(ROUTER_CHECK_TEST_RUN) ROUTER_CHECK_STAGES=6_final ROUTER_CHECK_FINAL= ROUTER_CHECK_TILE=2 ROUTER_CHECK_REUSE=1 \
		> $(ROUTER_CHECK_TEST_DIR)/corrupt.log 2>&1 && { echo "router check test: an unreadable tile report passed"; exit 1; }; \
	grep -q "tiles/tile_[0-9_]*.rpt line 2 is not a source list" $(ROUTER_CHECK_TEST_DIR)/corrupt.log || { echo "router check test: no parse error"; exit 1; }
	@$(PYTHON) -c "import json; \
		good, bad = (json.load(open('$(ROUTER_CHECK_TEST_DIR)/' + s)) for s in ('route.json', 'tiled.json')); \
		print(f'router check test: PASS, router output {good[\"markers\"]} markers found and {good[\"confirmed\"]} confirmed,', \
			f'bad final stage {bad[\"markers\"]} found and {bad[\"confirmed\"]} confirmed and failed,', \
			'missing database and unreadable or missing confirmation and tile reports all failed, tiled equals whole die')"

check-router-summary:
	@$(PYTHON) scripts/router_check_summary.py --self-test
