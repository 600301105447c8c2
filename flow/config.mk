PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = dargaville_me
export PLATFORM = asap7

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_names.tcl

# The behavioural clock_gate is for simulation. Synthesis reads the ICG view in its place.
export VERILOG_FILES = $(filter-out %/clock_gate.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))) \
                       $(PROJECT_DIR)/flow/clock_gate_icg.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_PERIOD_PS)

# The stock full and half adder map is slow at this clock. Synthesis builds the adders from gates.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# SRAM banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
