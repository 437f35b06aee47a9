# Slice synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = sqe_slice
export DESIGN_NICKNAME = sqe_slice
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/build/src/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sqe_slice_func.sdc

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# The SDC takes its period from a variable, which the flow's own parser can't read.
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HDL_FRONTEND = slang
# Flat synthesis is kept on purpose. With every module kept, the slice came out with
# 19% more cells and 107 ps less slack, because no logic crossed a module's edge.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
# The flow's area script is the one that maps for delay. It gave the slice 130 ps more
# slack than the speed script.
export ABC_AREA = 1
