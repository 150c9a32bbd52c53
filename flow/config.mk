export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

# DESIGN
export DESIGN_NAME     = galatea_msr
export DESIGN_NICKNAME = galatea_msr
export PLATFORM        = asap7

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/msr_pkg.sv \
                        $(filter-out %/msr_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/galatea_msr_func.sdc

# The SDC sets its period through a variable, so ABC gets cclk here
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# LIBRARIES
# LVT gives flops, clock buffers and the port driver. SLVT is loaded for the
# cells that the RTL instantiates and for later repair.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

MACRO_NAMES = fakeregfile_32x46 fakeregfile_128x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# slang reads the package imports in module headers. Flat, so that
# registers keep their dotted RTL path for the SDC queries.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# DFFHQx4 and DFFLQx4 have no scan twin, and SLVT is kept out of mapping so
# that synthesis is pure LVT. The platform overwrites DONT_USE_CELLS, so
# flow.mk also passes this list on make's command line.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *_ASAP7_75t_SL
export DONT_USE_CELLS = $(SYNTH_DONT_USE)
