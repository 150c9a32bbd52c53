REPORTS_OWN       ?= build/reports_own
ODB               ?= $(FLOW_BUILD)/6_final.odb
SPEF_SLOW         ?=
REPORT_THREADS    ?= 4
UTILIZATION_STAGE ?= final

REPORT_BASE = $(REPORTS_OWN)/$(notdir $(basename $(ODB)))
REPORT_ENV  = FLOW_BUILD=$(FLOW_BUILD) FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(ODB) SPEF_SLOW=$(SPEF_SLOW)

.PHONY: clock-report lane-report utilization-report

# OWN REPORTS
# Each report is named after its database and fails on a missed target.
# Without SPEF_SLOW the parasitics are estimated from placement.
clock-report:
	$(REPORT_ENV) REPORT=$(REPORT_BASE)_clock.rpt \
		$(OPENROAD) -exit -no_init -threads $(REPORT_THREADS) scripts/clock_report.tcl

lane-report:
	$(REPORT_ENV) REPORT=$(REPORT_BASE)_lane.rpt \
		$(OPENROAD) -exit -no_init -threads $(REPORT_THREADS) scripts/lane_report.tcl

utilization-report:
	$(OPENROAD) -exit -no_init -python scripts/utilization_report.py --odb $(ODB) \
		--report $(REPORT_BASE)_utilization.rpt --settings $(FLOW_BUILD)/floorplan.json --stage $(UTILIZATION_STAGE)
