FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD   ?= build/flow
# Thread counts are fixed, since results repeat only at a fixed count.
# Detailed routing takes most of the run, so it gets more of them.
FLOW_THREADS  ?= 8
ROUTE_THREADS ?= 14
OPENROAD     ?= openroad

RTL_FILES ?= rtl/msr_pkg.sv $(filter-out rtl/msr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC  ?= constraints/galatea_msr_func.sdc
SHIFT_SDC ?= constraints/galatea_msr_shift.sdc
FUNC_SCAN_SDC ?= constraints/galatea_msr_func_scan.sdc

# A grade of the block (grade/grade.mk) sets these: its own floorplan script,
# the extra inputs of its synthesis and floorplan stages, and the period that
# synthesis maps for. Empty, the stages and their input hashes are release
# 1.2's.
# The die is given (grade/footprint.json), so that the block and the 1.25 GHz
# grade keep one footprint whatever their synthesized area
FLOORPLAN_TCL   ?= grade/floorplan.tcl
FLOORPLAN_EXTRA ?= grade/floorplan.tcl grade/footprint.json
SYNTH_EXTRA     ?=
ORFS_SYNTH_VARS ?=
# The shift session of the clock tree stage splits the falling-edge lane
# flops' scan enable off the main tree (grade/shift.tcl), without which
# lane 3's SE pins missed shift setup by 112.9 ps at global route. After the
# hold passes of the global-route stage come sessions of their own (each a
# Tcl script), followed by more hold passes: the block cuts the long scan
# input links (flow/scan_in_links.tcl), and the grade names its own.
# CTS_EXTRA and GRT_EXTRA name the files that those scripts source, for the
# stages' input hashes.
SHIFT_TCL          ?= grade/shift.tcl
CTS_EXTRA          ?= grade/scan_enable.tcl
GRT_FINISH_TCL     ?= flow/scan_in_links.tcl
GRT_EXTRA          ?=
HOLD_PASSES_FINISH ?= func:fast shift:fast
# A session on the ECO's database ahead of the final views
FINAL_PRE_TCL      ?= grade/names.tcl

ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/galatea_msr/base
STAMPS       := $(FLOW_BUILD)/stamps
FLOW_LOGS    := $(FLOW_BUILD)/logs

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line
DONT_USE := $(shell sed -n 's/^export SYNTH_DONT_USE *= *//p' flow/config.mk)

ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(ORFS_WORK)) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)" \
	NUM_CORES=$(FLOW_THREADS)

STAGE_ENV = FLOW_BUILD=$(FLOW_BUILD) FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS)
OPENROAD_RUN = $(STAGE_ENV) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)

SYNTH_INPUTS     = flow/config.mk $(RTL_FILES) $(SYNTH_EXTRA)
FLOORPLAN_INPUTS = $(FLOW_BUILD)/1_synth.v flow/load.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(FUNC_SDC) $(FLOORPLAN_EXTRA)
PLACE_INPUTS     = $(STAMPS)/floorplan.sha flow/load.tcl flow/place.tcl flow/scan.tcl flow/scan_links.sdc $(FUNC_SDC) $(FUNC_SCAN_SDC)
GRT_INPUTS       = $(STAMPS)/cts.sha flow/load.tcl flow/clock.tcl flow/grt.tcl flow/grt_rc.tcl flow/grt_hold.tcl flow/scan_links.sdc $(FUNC_SDC) $(FUNC_SCAN_SDC) $(SHIFT_SDC) $(GRT_FINISH_TCL) $(GRT_EXTRA)
ROUTE_INPUTS     = $(STAMPS)/grt.sha flow/load.tcl flow/clock.tcl flow/route.tcl $(FUNC_SDC)
FINAL_INPUTS     = $(STAMPS)/route.sha flow/load.tcl flow/clock.tcl flow/extract.tcl flow/eco.tcl flow/eco_swaps.tcl flow/eco_shift.tcl flow/eco_apply.tcl flow/final.tcl $(FUNC_SDC) $(FUNC_SCAN_SDC) $(SHIFT_SDC) $(FINAL_PRE_TCL)
GDS_INPUTS       = $(STAMPS)/final.sha flow/config.mk
GPL_INPUTS       = $(STAMPS)/floorplan.sha flow/load.tcl flow/gpl.tcl flow/scan.tcl flow/scan_links.sdc $(FUNC_SDC) $(FUNC_SCAN_SDC)
CTS_INPUTS       = $(STAMPS)/place.sha flow/load.tcl flow/clock.tcl flow/scan.tcl flow/cts.tcl flow/cts_repair.tcl $(SHIFT_TCL) flow/scan_links.sdc $(FUNC_SDC) $(FUNC_SCAN_SDC) $(SHIFT_SDC) $(CTS_EXTRA)

# STAGES
# A stage reruns when the hash of its inputs' contents differs from the one
# recorded by its last successful run, whatever the files' dates say.
# $(call stage,NAME,INPUTS,OUTPUT,COMMANDS)
define stage
	@mkdir -p $(STAMPS) $(FLOW_LOGS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).sha 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, $(3) kept"; \
	else \
		rm -f $(STAMPS)/$(1).sha; \
		( $(4) ) && echo $$hash > $(STAMPS)/$(1).sha; \
	fi
	@test -f $(STAMPS)/$(1).sha
endef

.PHONY: synth floorplan gpl place cts grt route final gds check-floorplan flow-clean

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(FLOW_BUILD)/1_synth.v,\
		rm -rf $(ORFS_WORK) && \
		$(ORFS_MAKE) $(ORFS_SYNTH_VARS) synth && \
		cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v && \
		cp $(ORFS_WORK)/reports/asap7/galatea_msr/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_BUILD)/2_floorplan.odb,\
		$(OPENROAD_RUN) -log $(FLOW_LOGS)/2_floorplan.log $(FLOORPLAN_TCL))

# Global placement and scan stitching alone, for CI. The placement stage
# repeats both from the floorplan, so it does not depend on this one.
gpl: floorplan
	$(call stage,gpl,$(GPL_INPUTS),$(FLOW_BUILD)/3_gpl.odb,\
		$(OPENROAD_RUN) -log $(FLOW_LOGS)/3_gpl.log flow/gpl.tcl)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(FLOW_BUILD)/3_place.odb,\
		$(OPENROAD_RUN) -log $(FLOW_LOGS)/3_place.log flow/place.tcl)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(FLOW_BUILD)/4_cts.odb,\
		$(OPENROAD_RUN) -log $(FLOW_LOGS)/4_0_tree.log flow/cts.tcl && \
		$(OPENROAD_RUN) -log $(FLOW_LOGS)/4_1_cts.log flow/cts_repair.tcl && \
		$(OPENROAD_RUN) -log $(FLOW_LOGS)/4_2_shift.log $(SHIFT_TCL))

# Hold is repaired one corner and mode a session, the fast corner first, so
# that the slow sessions see what the fast ones added.
HOLD_PASSES = func:fast shift:fast func:slow shift:slow

grt: cts
	$(call stage,grt,$(GRT_INPUTS),$(FLOW_BUILD)/5_1_grt.odb,\
		$(OPENROAD_RUN) -log $(FLOW_LOGS)/5_1_grt.log flow/grt.tcl && \
		for pass in $(HOLD_PASSES); do \
			HOLD_MODE=$${pass%%:*} HOLD_CORNER=$${pass##*:} $(OPENROAD_RUN) \
				-log $(FLOW_LOGS)/5_1_hold_$${pass%%:*}_$${pass##*:}.log flow/grt_hold.tcl || exit 1; \
		done && \
		for script in $(GRT_FINISH_TCL); do \
			$(OPENROAD_RUN) -log $(FLOW_LOGS)/5_1_$$(basename $$script .tcl).log $$script || exit 1; \
		done && \
		for pass in $(HOLD_PASSES_FINISH); do \
			HOLD_MODE=$${pass%%:*} HOLD_CORNER=$${pass##*:} $(OPENROAD_RUN) \
				-log $(FLOW_LOGS)/5_1_hold_$${pass%%:*}_$${pass##*:}_finish.log flow/grt_hold.tcl || exit 1; \
		done)

# Each detailed route takes about 31 GB of the machine's 48, so a lock file
# keeps two builds from routing side by side.
ROUTE_LOCK ?= /tmp/galatea_msr_route.lock

route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(FLOW_BUILD)/5_route.odb,\
		flock $(ROUTE_LOCK) env $(STAGE_ENV) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) -log $(FLOW_LOGS)/5_2_route.log flow/route.tcl)

# The ECO stage decides flavour swaps for what routing left, on extracted
# parasitics, and makes them on the routed database as 6_eco.odb.
final: route
	$(call stage,final,$(FINAL_INPUTS),$(FLOW_BUILD)/6_final.odb,\
		$(OPENROAD_RUN) -log $(FLOW_LOGS)/6_1_eco.log flow/eco.tcl && \
		$(OPENROAD_RUN) -log $(FLOW_LOGS)/6_1_eco_shift.log flow/eco_shift.tcl && \
		$(OPENROAD_RUN) -log $(FLOW_LOGS)/6_1_eco_apply.log flow/eco_apply.tcl && \
		for script in $(FINAL_PRE_TCL); do \
			$(OPENROAD_RUN) -log $(FLOW_LOGS)/6_1_$$(basename $$script .tcl).log $$script || exit 1; \
		done && \
		$(OPENROAD_RUN) -log $(FLOW_LOGS)/6_2_final.log flow/final.tcl)

# The stream-out reads the LEFs relative to the DEF, so the DEF goes into the
# ORFS results folder first.
gds: final
	$(call stage,gds,$(GDS_INPUTS),$(FLOW_BUILD)/6_final.gds,\
		mkdir -p $(ORFS_RESULTS) && \
		cp $(FLOW_BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def && \
		$(ORFS_MAKE) do-gds > $(FLOW_LOGS)/6_3_gds.log 2>&1 && \
		cp $(ORFS_RESULTS)/6_final.gds $(FLOW_BUILD)/6_final.gds)

# FLOW CHECKS
# CI checks the global placement. CHECK_STAGE=place checks the legalized
# placement of the full flow instead.
CHECK_STAGE ?= gpl

check-floorplan: $(CHECK_STAGE)
	$(STAGE_ENV) $(OPENROAD) -exit -no_init -python scripts/check_floorplan.py \
		--odb $(FLOW_BUILD)/3_$(CHECK_STAGE).odb --stage $(CHECK_STAGE) --settings $(FLOW_BUILD)/floorplan.json

flow-clean:
	rm -rf $(FLOW_BUILD)
