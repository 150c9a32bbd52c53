ODB     ?= $(FLOW_BUILD)/6_final.odb
NETLIST ?= $(FLOW_BUILD)/1_synth.v

.PHONY: check-reset-x check-scan-flush

# RESET AND SCAN CHECKS
# The reset check runs on a netlist because Icarus cannot read the RTL
check-reset-x:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_reset_x.py --netlist $(NETLIST) --build build/reset_x

check-scan-flush:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_flush.py --odb $(ODB) --build build/scan_flush
