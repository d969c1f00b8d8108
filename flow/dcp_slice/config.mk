PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = dcp_slice
export DESIGN_NICKNAME = dcp_slice

# SOURCES
SLICE_RTL ?= $(PROJECT_ROOT)/rtl/dcp_pkg.sv $(filter-out $(PROJECT_ROOT)/rtl/dcp_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/dcp_slice.func.sdc

# SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT = RVT LVT SLVT
# Adders are mapped by ABC for the clock, not by the stock FAx1/HAxp5 map,
# and Yosys runs no ABC pass of its own ahead of that one.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
