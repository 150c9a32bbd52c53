ODB     ?= $(FLOW_BUILD)/6_final.odb
NETLIST ?= $(FLOW_BUILD)/1_synth.v
CHECKS  ?= build

.PHONY: check-reset-x check-scan-flush check-scan-enable

# RESET AND SCAN CHECKS
# The reset check runs on a netlist because Icarus cannot read the RTL
check-reset-x:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_reset_x.py --netlist $(NETLIST) --build $(CHECKS)/reset_x

check-scan-flush:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_flush.py --odb $(ODB) --build $(CHECKS)/scan_flush

# The synthesised netlist has no scan flops yet, so the database is the
# default here and a netlist is read only when named on the command line
check-scan-enable:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_scan_enable.py --self-test --build $(CHECKS)/scan_enable \
	    $(if $(filter command line,$(origin NETLIST)),--netlist $(NETLIST),--odb $(ODB))
