# THE 1.25 GHz GRADE
# The RTL of rtl/, synthesized and implemented in full at cclk 800 ps in its
# own build folder, by the block's flow with these changes: the grade's functional SDC, a
# synthesis mapped for 800 ps, the floorplan taken as given from the
# 1.125 GHz block's die (grade/floorplan.tcl), the falling-edge flops' scan enable split
# from the rest before shift repair (grade/shift.tcl), and after global
# route and hold repair a clock slew pass at the typical corner and a second
# electrical repair, each followed by the fast hold passes again.
# `make grade-STAGE` runs a stage of the flow for the grade, e.g.
# grade-place, grade-gds.
GRADE_BUILD  ?= build/g1250
GRADE_FLOW    = $(GRADE_BUILD)/flow
GRADE_SDC    := constraints/galatea_msr_1250_func.sdc
GRADE_CONFIG := signoff/galatea_msr_1250.toml
GRADE_PERIOD_PS := 800

GRADE_VARS = FLOW_BUILD=$(GRADE_FLOW) FUNC_SDC=$(GRADE_SDC) \
	FLOORPLAN_TCL=grade/floorplan.tcl FLOORPLAN_EXTRA="grade/floorplan.tcl grade/footprint.json" \
	SYNTH_EXTRA=$(GRADE_SDC) \
	ORFS_SYNTH_VARS="ABC_CLOCK_PERIOD_IN_PS=$(GRADE_PERIOD_PS) SDC_FILE=$(abspath $(GRADE_SDC))" \
	SHIFT_TCL=grade/shift.tcl CTS_EXTRA=grade/scan_enable.tcl \
	GRT_FINISH_TCL="grade/clock_slew.tcl grade/grt_electrical.tcl" GRT_EXTRA=grade/load.tcl \
	HOLD_PASSES_FINISH="func:fast shift:fast" FINAL_PRE_TCL=grade/names.tcl

GRADE_STAGES = synth floorplan gpl place cts grt route final gds

.PHONY: $(addprefix grade-,$(GRADE_STAGES)) check-sdc-1250

$(addprefix grade-,$(GRADE_STAGES)): grade-%:
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# The grade's functional SDC must be the block's with only the period and
# the read-pointer bound changed (specification, The 1.25 GHz grade).
check-sdc-1250:
	$(PYTHON) grade/check_sdc.py --base constraints/galatea_msr_func.sdc --grade $(GRADE_SDC) --self-test

# SIGN-OFF OF THE GRADE
# The command's checks against the block's floorplan database, then every
# own check on the grade's final database, the worst path of each class,
# and the hand-off views with their checks. Each runs even when an earlier
# one failed, and the target fails if any did.
GRADE_OUT      ?= build/signoff/g1250
GRADE_REPORTS   = $(GRADE_BUILD)/reports_own
GRADE_OWN_VARS  = FLOW_BUILD=$(GRADE_FLOW) FUNC_SDC=$(GRADE_SDC) NETLIST=$(GRADE_FLOW)/6_final.v \
	ODB=$(GRADE_FLOW)/6_final.odb SPEF_SLOW=$(GRADE_FLOW)/6_final.spef \
	REPORTS_OWN=$(GRADE_REPORTS) CHECKS=$(GRADE_BUILD)

.PHONY: grade signoff-grade grade-own-checks grade-path-classes grade-views grade-check-views grade-handoff grade-release

grade: grade-gds floorplan

signoff-grade: grade
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --out $(GRADE_OUT) $(SIGNOFF_ARGS); \
	status=$$?; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-handoff || status=1; \
	exit $$status

grade-own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(GRADE_OWN_VARS) || status=1; \
	done; \
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py --odb $(GRADE_FLOW)/6_final.odb --stage final \
		--settings $(GRADE_FLOW)/floorplan.json || status=1; \
	$(MAKE) --no-print-directory router-check FLOW_BUILD=$(GRADE_FLOW) || status=1; \
	$(MAKE) --no-print-directory grade-path-classes CLASS_STAGE=final || status=1; \
	exit $$status

# Worst path of each class at a stage (place, cts, grt or final)
CLASS_STAGE ?= final
CLASS_DB = $(GRADE_FLOW)/$(if $(filter final,$(CLASS_STAGE)),6_final,$(if $(filter place,$(CLASS_STAGE)),3_place,$(if $(filter cts,$(CLASS_STAGE)),4_cts,5_1_grt))).odb

grade-path-classes:
	@mkdir -p $(GRADE_REPORTS)
	CLASS_DB=$(CLASS_DB) CLASS_STAGE=$(CLASS_STAGE) CLASS_OUT=$(GRADE_REPORTS)/classes_$(CLASS_STAGE).rpt \
		FLOW_BUILD=$(GRADE_FLOW) FUNC_SDC=$(GRADE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -exit -no_init -threads $(REPORT_THREADS) grade/path_classes.tcl > $(GRADE_REPORTS)/classes_$(CLASS_STAGE).log 2>&1 \
		|| { tail -n 5 $(GRADE_REPORTS)/classes_$(CLASS_STAGE).log; exit 1; }
	cat $(GRADE_REPORTS)/classes_$(CLASS_STAGE).rpt

# HAND-OFF VIEWS OF THE GRADE
# The interface check clocks its top at the grade's period.
grade-views: grade-gds
	$(MAKE) --no-print-directory view-files $(GRADE_VARS)

grade-check-views:
	VIEW_CCLK_PERIOD=$(GRADE_PERIOD_PS) $(MAKE) --no-print-directory check-views $(GRADE_VARS) \
		VIEW_CHECKS=$(GRADE_BUILD)/views_check

grade-handoff: grade-views
	$(MAKE) --no-print-directory grade-check-views

# The grade's release run, on a build that signoff-grade has made
grade-release:
	signoff run $(GRADE_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/g1250_release

# ROUTED ECO TRIAL
# Two dozen buffers on the grade's final database, routed with every net
# free, and the untouched nets whose wires changed counted
# (grade/eco_trial.tcl). The trial database stays in its own folder.
GRADE_TRIAL = $(GRADE_BUILD)/eco_trial

.PHONY: grade-eco-trial
grade-eco-trial:
	@test -f $(GRADE_FLOW)/6_final.odb || { echo "grade-eco-trial: no $(GRADE_FLOW)/6_final.odb"; exit 1; }
	mkdir -p $(GRADE_TRIAL)
	flock $(ROUTE_LOCK) env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(GRADE_FLOW) FUNC_SDC=$(GRADE_SDC) \
		TRIAL_INPUT=$(GRADE_FLOW)/6_final.odb TRIAL_OUTPUT=$(GRADE_TRIAL)/6_trial.odb \
		TRIAL_REPORT=$(GRADE_TRIAL)/trial.txt \
		$(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(GRADE_TRIAL)/trial.log grade/eco_trial.tcl
	cat $(GRADE_TRIAL)/trial.txt
