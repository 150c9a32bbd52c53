SIGNOFF_CONFIG := signoff/galatea_msr.toml
SIGNOFF_JOBS   ?= 8
SIGNOFF_OUT    ?= build/signoff
CASES_BUILD    ?= build/cases
PYTHON         ?= python3
# Folders of tests/cases that the release generator does not write: the
# grade's cases and stress cases (grade/cases.mk), the corner cases of both
# clocks (tests/corner.mk) and the router check's bad database script
CASES_OWN      := g1250 g1250_stress corner g1250_corner router_check
CASES_DIFF_X   := $(addprefix -x ,$(CASES_OWN))
RTL_SOURCES    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

include flow/flow.mk
include flow/checks.mk
include flow/reports.mk
include flow/views.mk
include flow/router_check.mk
include tests/src.mk
include tests/tests.mk
include tests/corner.mk
include grade/grade.mk
include grade/cases.mk

.PHONY: lint cases check-cases bench mutants coverage early check-flow ci ci-rtl ci-flow signoff signoff-main handoff release clean

# RTL AND BENCH
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
		--top-module galatea_msr $(RTL_SOURCES) rtl/models/*.sv tb/kit_cells.sv

# The release's cases are written by the patched generator into the build
# folder (tests/src.mk); the committed ones are locked.
cases: src
	cd $(SRC_BUILD) && $(PYTHON) tests/gen_cases.py --out $(abspath $(CASES_BUILD))

# The release's cases must be what its generator writes from the model. The
# grade's cases and the corner cases have their own checks;
# tests/cases/router_check holds a script, not generated cases.
check-cases: src
	rm -rf $(CASES_BUILD)
	cd $(SRC_BUILD) && $(PYTHON) tests/gen_cases.py --out $(abspath $(CASES_BUILD))
	diff -r $(CASES_DIFF_X) $(SRC_BUILD)/tests/cases $(CASES_BUILD)

bench: src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(SIGNOFF_JOBS)

mutants: src
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(SIGNOFF_JOBS)

coverage: src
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

ci-rtl: check-cases check-cases-1250 check-cases-corner check-sdc-1250 check-router-summary bench bench-1250 mutants coverage assertions assertions-1250 assertions-corner formal

ci-flow: check-flow early

# FULL SIGN-OFF
# Builds the 1.125 GHz block to GDS and runs every check of the command on
# it, then the project's own checks on its database and its hand-off views
# with their checks. The 1.25 GHz grade follows with its own build, checks
# and views (signoff-grade in grade/grade.mk). Each own check runs even when
# an earlier one failed, and the target fails if any did.
OWN_CHECKS = check-reset-x check-scan-flush check-scan-enable clock-report lane-reports utilization-report

SIGNOFF_ARGS ?=

signoff: gds
	$(MAKE) --no-print-directory signoff-main; \
	status=$$?; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory signoff-grade || status=1; \
	exit $$status

signoff-main: gds src
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/full $(SIGNOFF_ARGS); \
	status=$$?; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check NETLIST=$(FLOW_BUILD)/6_final.v \
			ODB=$(FLOW_BUILD)/6_final.odb SPEF_SLOW=$(FLOW_BUILD)/6_final.spef || status=1; \
	done; \
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py --odb $(FLOW_BUILD)/6_final.odb --stage final \
		--settings $(FLOW_BUILD)/floorplan.json || status=1; \
	exit $$status

# The block's hand-off views and their checks
handoff: views
	$(MAKE) --no-print-directory check-views

# The release run of the 1.125 GHz block, on a build that signoff has made
release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release

clean:
	rm -rf build/*
