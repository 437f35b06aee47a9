# Top synthesis settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = sqe_top
export DESIGN_NICKNAME = sqe_top
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/build/src/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sqe_top_func.sdc

# Libraries
# Synthesis needs only the slice's ports, which it takes from the RTL. The slice's
# Liberty view is left out, because a Liberty cell has no parameters and the front
# end then rejects the slice instances before their parameters are dropped.
# The slice's memory stays listed, because the front end blackboxes the cells of these
# libraries only when the list is not empty.
SLICE_VIEWS = $(PROJECT_ROOT)/build/sqe_slice/views
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(wildcard $(SLICE_VIEWS)/sqe_slice.lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# The SDC takes its period from a variable, which the flow's own parser can't read.
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = sqe_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth/drop_blackbox_parameters.tcl
# Flat synthesis is kept on purpose. With every module kept, the top came out with
# 9% more cells at the same slack, because no logic crossed a module's edge.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
# The flow's area script is the one that maps for delay. It gave the slice 130 ps more
# slack than the speed script.
export ABC_AREA = 1
