PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = dcp_top
export DESIGN_NICKNAME = dcp_top

# SOURCES
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
TOP_SDC ?= $(PROJECT_ROOT)/constraints/dcp_top.func.sdc
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_SDC)
export SYNTH_HDL_FRONTEND = slang

# MACROS
# The slices are hardened apart and enter the top as black boxes. The SRAMs
# are bound to their Liberty cells, so no model is read. The slice's SRAM is
# listed too, because slang reports its wrapper's unknown module even though
# only the black box uses it.
export SYNTH_BLACKBOXES = dcp_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/dcp_top/synth_canonicalize.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
# The stock adder map ignores the dont-use list and builds ripple chains of
# HAxp5 cells, so adders are left to ABC.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE :=
# FSM extraction is off, so the AHB slave's state register keeps the encoding
# and the name that the RTL gives it.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0
