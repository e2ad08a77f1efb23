# Tool commands of the flow. Other files name these variables, never the tools.

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis
SYNTH_EXE   := gatesyn
SYNTHESIZE   = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl
SYNTH_STAMP  = $(SYNTH_EXE) --version

# Place and route, run by the stock flow in place of OpenROAD
ROUTER_EXE  := $(shell command -v laypnr)
export OPENROAD_EXE := $(ROUTER_EXE)
ROUTER       = $(ROUTER_EXE) -exit -no_init -threads $(NUM_CORES)
ROUTER_STAMP = $(ROUTER_EXE) -version
export ROUTER_SETUP_TCL := $(abspath $(TOOLS_DIR)/router_setup.tcl)

# Simulation
SIMULATE    := poppy sim

# Equivalence of a netlist with the RTL
EQUIVALENCE  = $(TOOLS_DIR)/eqcheck.sh
