SIGNOFF_CONFIG := signoff/galatea_msr.toml
SIGNOFF_JOBS   ?= 8
SIGNOFF_OUT    ?= build/signoff
CASES_BUILD    ?= build/cases
PYTHON         ?= python3
# Folders of tests/cases that the release generator does not write: the
# grade's cases and stress cases (grade/cases.mk) and the router check's bad
# database script
CASES_OWN      := g1250 g1250_stress router_check
CASES_DIFF_X   := $(addprefix -x ,$(CASES_OWN))
RTL_SOURCES    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

include flow/flow.mk
include flow/checks.mk
include flow/reports.mk
include flow/views.mk
include flow/router_check.mk
include tests/tests.mk
include eco/eco.mk
include grade/grade.mk
include grade/cases.mk

.PHONY: lint cases check-cases check-cases-eco bench bench-eco mutants coverage early check-flow ci ci-rtl ci-flow signoff signoff-frozen signoff-eco eco-handoff clean

# RTL AND BENCH
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
		--top-module galatea_msr $(RTL_SOURCES) rtl/models/*.sv tb/kit_cells.sv

cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

# The committed cases must be what the generator writes from the model. The
# grade's cases in tests/cases/g1250 have their own check (grade/cases.mk);
# tests/cases/router_check holds a script, not generated cases.
check-cases:
	rm -rf $(CASES_BUILD)
	$(PYTHON) tests/gen_cases.py --out $(CASES_BUILD)
	diff -r $(CASES_DIFF_X) tests/cases $(CASES_BUILD)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(SIGNOFF_JOBS)

# Release 1.3's cases must be what its patched generator writes
check-cases-eco: eco-src
	rm -rf $(CASES_BUILD)_eco
	cd $(ECO_SRC) && $(PYTHON) tests/gen_cases.py --out $(abspath $(CASES_BUILD))_eco
	diff -r $(CASES_DIFF_X) $(ECO_SRC)/tests/cases $(CASES_BUILD)_eco

# Release 1.3's bench on its patched RTL, model and cases
bench-eco: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_eco -j $(SIGNOFF_JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(SIGNOFF_JOBS)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j $(SIGNOFF_JOBS)

# LAYOUT CHECKS BEFORE ROUTING
# Both judge the global placement, or the legalized one with CHECK_STAGE=place
early: $(CHECK_STAGE)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_$(CHECK_STAGE).odb --out $(SIGNOFF_OUT)/early_$(CHECK_STAGE) -j $(SIGNOFF_JOBS)

check-flow: $(CHECK_STAGE) check-floorplan

# CI
# Two groups run side by side: the cases, bench, mutants, coverage and
# assertion runs, and the flow through global placement with the floorplan
# check and the early sign-off on that database. Sign-off jobs are cut to six
# so that the two fit the cores.
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target SIGNOFF_JOBS=6 ci-rtl ci-flow

ci-rtl: check-cases check-cases-eco check-cases-1250 check-sdc-1250 check-router-summary bench bench-eco bench-1250 mutants coverage assertions assertions-eco assertions-1250 formal

ci-flow: check-flow early

# FULL SIGN-OFF
# Rebuilds the frozen block (release 1.2) and its ECO (release 1.3) to GDS,
# runs every check of the command on each, then the project's own checks on
# each database, with release 1.3's views. The frozen block's sign-off runs
# beside the ECO's build. The 1.25 GHz grade (release 1.4) follows with its
# own build, checks and views (signoff-grade in grade/grade.mk).
# Each own check runs even when an earlier one failed, and the target fails
# if any did.
OWN_CHECKS = check-reset-x check-scan-flush check-scan-enable clock-report lane-reports utilization-report

SIGNOFF_ARGS ?=

signoff: gds
	$(MAKE) --no-print-directory -j3 --output-sync=target signoff-frozen signoff-eco eco-handoff; \
	status=$$?; \
	$(MAKE) --no-print-directory signoff-grade || status=1; \
	exit $$status

signoff-frozen: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full $(SIGNOFF_ARGS); \
	status=$$?; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check NETLIST=$(FLOW_BUILD)/6_final.v \
			ODB=$(FLOW_BUILD)/6_final.odb SPEF_SLOW=$(FLOW_BUILD)/6_final.spef || status=1; \
	done; \
	exit $$status

signoff-eco: eco-synth eco-gds
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/eco $(SIGNOFF_ARGS); \
	status=$$?; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check FLOW_BUILD=$(ECO_FLOW) NETLIST=$(ECO_FLOW)/6_final.v \
			ODB=$(ECO_FLOW)/6_final.odb SPEF_SLOW=$(ECO_FLOW)/6_final.spef \
			REPORTS_OWN=$(ECO_BUILD)/reports_own CHECKS=$(ECO_BUILD) || status=1; \
	done; \
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py --odb $(ECO_FLOW)/6_final.odb --stage final \
		--settings $(ECO_FLOW)/floorplan.json || status=1; \
	$(MAKE) --no-print-directory check-eco-equiv || status=1; \
	exit $$status

# Release 1.3's hand-off views and their checks
eco-handoff: eco-views
	$(MAKE) --no-print-directory eco-check-views

clean:
	rm -rf build/*
