# ============================================================================
# tools.mk
# Tool commands of the flow
# ============================================================================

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
export VIEW_SETUP_TCL   := $(abspath $(TOOLS_DIR)/view_setup.tcl)

# Simulation
SIMULATE    := poppy sim

# Unit testbench on the RTL and a mutated copy
MUTANT_TEST  = $(TOOLS_DIR)/mutant_test.sh

# Equivalence of a netlist with the RTL
EQUIVALENCE  = $(TOOLS_DIR)/eqcheck.sh

# Simulation models of the slow LVT, SLVT and RVT cells, for netlist simulations
CELL_MODEL_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
                    --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))
CELL_MODELS = $(SYNTH_EXE) models $(CELL_MODEL_LIBS) -o
