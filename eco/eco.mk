ECO_BUILD   ?= build/eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_FLOW     = $(ECO_BUILD)/flow
ECO_SYNTH    = $(ECO_BUILD)/synth
ECO_THREADS ?= 8
ECO_CONFIG  := signoff/galatea_msr_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := rtl tb model tests

ECO_ENV = FLOW_BUILD=$(ECO_FLOW) ECO_BUILD=$(ECO_FLOW) ECO_START=$(FLOW_BUILD)/6_final.odb \
	FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
ECO_RUN = $(ECO_ENV) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS)

ECO_SRC_INPUTS   = $(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f | sort)
ECO_LOGIC_INPUTS = $(STAMPS)/final.sha eco/logic.tcl eco/counter_clear.tcl flow/load.tcl flow/clock.tcl $(FUNC_SDC) $(FUNC_SCAN_SDC)
ECO_ROUTE_INPUTS = $(STAMPS)/eco_logic.sha eco/route.sh eco/route.tcl eco/route_free_pins.txt flow/load.tcl
ECO_FINAL_INPUTS = $(STAMPS)/eco_route.sha eco/timing.tcl flow/load.tcl flow/clock.tcl flow/extract.tcl flow/eco.tcl flow/eco_swaps.tcl flow/eco_shift.tcl flow/eco_apply.tcl flow/final.tcl $(FUNC_SDC) $(FUNC_SCAN_SDC) $(SHIFT_SDC)
ECO_GDS_INPUTS   = $(STAMPS)/eco_final.sha flow/config.mk

.PHONY: eco-src eco-synth assertions-eco eco eco-route eco-final eco-gds eco-views eco-check-views check-eco-equiv

# PATCHED SOURCES
# The RTL, model, bench and cases of release 1.3 are the released files with
# the patches of eco/ applied, in a copy under the build folder.
eco-src:
	$(call stage,eco_src,$(ECO_SRC_INPUTS),$(ECO_SRC)/design.done,\
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_SOURCES) $(ECO_SRC)/ && \
		for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
		touch $(ECO_SRC)/design.done)

# Synthesis of the patched RTL with the frozen flow's settings, its unnamed
# registers then named as in the frozen netlist (scripts/eco_synth_names.py)
eco-synth: eco-src synth
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_SYNTH) \
		RTL_FILES="$(ECO_SRC)/rtl/msr_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v /msr_pkg.sv | sort | tr '\n' ' ')"
	$(PYTHON) scripts/eco_synth_names.py --frozen $(FLOW_BUILD)/1_synth.v --synth $(ECO_SYNTH)/1_synth.v \
		--out $(ECO_SYNTH)/1_synth_named.v

# LOGIC CHANGE AND ROUTING
eco: final
	$(call stage,eco_logic,$(ECO_LOGIC_INPUTS),$(ECO_FLOW)/7_1_logic.odb,\
		mkdir -p $(ECO_FLOW)/logs && \
		$(ECO_RUN) -log $(ECO_FLOW)/logs/7_1_logic.log eco/logic.tcl)

# ROUTING PASSES
# eco/route.sh runs the passes named in ECO_ROUTE_PASSES, by default the
# fallback alone, at the frozen route's thread count.
ECO_ROUTE_PASSES  ?=
ECO_ROUTE_THREADS ?= $(ROUTE_THREADS)

eco-route: eco
	$(call stage,eco_route,$(ECO_ROUTE_INPUTS),$(ECO_FLOW)/7_2_route.odb,\
		ECO_ROUTE_PASSES="$(ECO_ROUTE_PASSES)" eco/route.sh $(ECO_FLOW) \
			env $(ECO_ENV) $(OPENROAD) -exit -no_init -threads $(ECO_ROUTE_THREADS))

# The frozen flow's post-route stage on the ECO's routed database: flavour
# swaps for setup, slew and shift setup decided on extracted parasitics,
# then the final database and SPEF under the flow's names. Each mode is then
# timed at both corners.
eco-final: eco-route
	$(call stage,eco_final,$(ECO_FINAL_INPUTS),$(ECO_FLOW)/6_final.odb,\
		cp $(ECO_FLOW)/7_2_route.odb $(ECO_FLOW)/5_route.odb && \
		$(ECO_RUN) -log $(ECO_FLOW)/logs/6_1_eco.log flow/eco.tcl && \
		$(ECO_RUN) -log $(ECO_FLOW)/logs/6_1_eco_shift.log flow/eco_shift.tcl && \
		$(ECO_RUN) -log $(ECO_FLOW)/logs/6_1_eco_apply.log flow/eco_apply.tcl && \
		$(ECO_RUN) -log $(ECO_FLOW)/logs/6_2_final.log flow/final.tcl && \
		ECO_MODE=func $(ECO_RUN) -log $(ECO_FLOW)/logs/7_3_timing_func.log eco/timing.tcl && \
		ECO_MODE=shift $(ECO_RUN) -log $(ECO_FLOW)/logs/7_3_timing_shift.log eco/timing.tcl && \
		cp $(FLOW_BUILD)/floorplan.json $(FLOW_BUILD)/scan_chains.txt $(ECO_FLOW)/)

eco-gds: eco-final
	$(call stage,eco_gds,$(ECO_GDS_INPUTS),$(ECO_FLOW)/6_final.gds,\
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-stream FLOW_BUILD=$(ECO_FLOW))

# Streamed by the frozen flow's commands in the ECO's folder. The ORFS log
# folder, which synthesis makes in the frozen flow, is made here.
.PHONY: eco-stream
eco-stream:
	mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/galatea_msr/base
	cp $(FLOW_BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS_MAKE) do-gds > $(FLOW_LOGS)/6_3_gds.log 2>&1
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW_BUILD)/6_final.gds

# HAND-OFF VIEWS OF RELEASE 1.3
eco-views: eco-gds
	$(MAKE) --no-print-directory view-files FLOW_BUILD=$(ECO_FLOW)

eco-check-views:
	$(MAKE) --no-print-directory check-views FLOW_BUILD=$(ECO_FLOW) VIEW_CHECKS=$(ECO_BUILD)/views_check

# EQUIVALENCE OF THE RS DECODERS
# The ECO's synthesis maps the RS decoders' syndrome trees into other
# exclusive-OR trees than the frozen one, which the command's equivalence
# check leaves undecided. Their registers are compared here with BDDs.
ECO_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*)

check-eco-equiv:
	$(PYTHON) scripts/check_eco_equiv.py --self-test --final $(ECO_FLOW)/6_final.v \
		--synth $(ECO_SYNTH)/1_synth_named.v --registers 'u_packet_decoder.g_rs*' \
		$$(grep -o '^ *DFF[A-Za-z0-9_]* _[0-9]*_' $(FLOW_BUILD)/1_synth.v | awk '{print $$2}') \
		--liberty $(ECO_LIBERTY)

# Release 1.3's assertion runs: the patched RTL and bench built with
# --assert, on the patched cases
assertions-eco: eco-src
	$(MAKE) --no-print-directory assertions RTL_SOURCES="$(addprefix $(ECO_SRC)/,$(RTL_SOURCES))" \
		ASSERT_TB="$(ECO_SRC)/tb/galatea_msr_tb.sv $(ECO_SRC)/tb/msr_latency_check.sv" \
		ASSERT_DIR=$(TESTS_BUILD)/assert_eco CASES_DIR=$(ECO_SRC)/tests/cases
