# THE 1.25 GHz GRADE (release 1.4)
# Release 1.3's RTL (the released RTL with eco/rtl.patch, from eco-src),
# synthesized and implemented in full at cclk 800 ps in its own build folder,
# by release 1.2's flow with three changes: the grade's functional SDC, a
# synthesis mapped for 800 ps, and the floorplan taken as given from release
# 1.2's die (grade/floorplan.tcl). `make grade-STAGE` runs a stage of the
# flow for the grade, e.g. grade-place, grade-gds.
GRADE_BUILD  ?= build/g1250
GRADE_FLOW    = $(GRADE_BUILD)/flow
GRADE_SDC    := constraints/galatea_msr_1250_func.sdc
GRADE_CONFIG := signoff/galatea_msr_1250.toml
GRADE_PERIOD_PS := 800

GRADE_VARS = FLOW_BUILD=$(GRADE_FLOW) FUNC_SDC=$(GRADE_SDC) \
	RTL_FILES="$(ECO_SRC)/rtl/msr_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v /msr_pkg.sv | sort | tr '\n' ' ')" \
	FLOORPLAN_TCL=grade/floorplan.tcl FLOORPLAN_EXTRA="grade/floorplan.tcl grade/footprint.json" \
	SYNTH_EXTRA=$(GRADE_SDC) \
	ORFS_SYNTH_VARS="ABC_CLOCK_PERIOD_IN_PS=$(GRADE_PERIOD_PS) SDC_FILE=$(abspath $(GRADE_SDC))"

GRADE_STAGES = synth floorplan gpl place cts grt route final gds

.PHONY: $(addprefix grade-,$(GRADE_STAGES)) check-sdc-1250

$(addprefix grade-,$(GRADE_STAGES)): grade-%: eco-src
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# The grade's functional SDC must be release 1.2's with only the period and
# the read-pointer bound changed (specification, Release 1.4, Constraints).
check-sdc-1250:
	$(PYTHON) grade/check_sdc.py --base constraints/galatea_msr_func.sdc --grade $(GRADE_SDC)
