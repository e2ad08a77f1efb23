NUM_CORES ?= 4
BUILD     ?= build

include tools/tools.mk

SYNTH_VERSION  := $(shell $(SYNTH_STAMP) 2>&1)
ROUTER_VERSION := $(shell $(ROUTER_STAMP) 2>&1)

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c

ROOT         := $(CURDIR)
BUILD_DIR     = $(abspath $(BUILD))
STAMPS        = $(BUILD_DIR)/stamps
SYNTH_DIR     = $(BUILD_DIR)/synth
CI_DIR        = $(BUILD_DIR)/ci
EQUIV_DIR     = $(BUILD_DIR)/equivalence
FLOW_WORK     = $(BUILD_DIR)/flow
RESULTS       = $(FLOW_WORK)/results/asap7/lens_warper/base
REPORTS       = $(FLOW_WORK)/reports/asap7/lens_warper/base
CI_RESULTS    = $(FLOW_WORK)/results/asap7/lens_warper/ci

RTL_FILES    ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC      = constraints/func.sdc
FLOW_CONFIG   = flow/config.mk
FLOORPLAN_HOOKS = flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/layer_rc.tcl
PLACE_HOOKS     = flow/scan_stitch.tcl flow/pins.tcl flow/report_place.tcl flow/layer_rc.tcl

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES)

# Digest of files and settings; a missing file changes it too
digest = { sha256sum $(1) 2>&1; echo '$(2)'; } | sha256sum | cut -d' ' -f1

# A stage runs again when the digest of its inputs differs from its stamp, whatever the file dates.
# $(call staged,NAME,INPUT_FILES,SETTINGS,COMMANDS,OUTPUT_FILES)
define staged
	@mkdir -p $(STAMPS)
	@sum=$$($(call digest,$(2),$(3))); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$sum" = "$$(cat $(STAMPS)/$(1))" ] && ls $(5) > /dev/null 2>&1; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  $(4); \
	  echo "$$sum" > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth floorplan place early-def ci-flow equivalence check-floorplan clean

all: place

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk

synth:
	$(call staged,synth,$(SYNTH_INPUTS),$(NUM_CORES) $(SYNTH_VERSION),$(MAKE) --no-print-directory run-synth,$(SYNTH_DIR)/lens_warper.v)

.PHONY: run-synth
run-synth:
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	( time $(SYNTHESIZE) $(SYNTH_DIR) $(NUM_CORES) $(FUNC_SDC) $(RTL_FILES) ) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001|^real" $(SYNTH_DIR)/synth.log

# Floorplan
FLOORPLAN_INPUTS = $(SYNTH_DIR)/lens_warper.v $(SYNTH_DIR)/synchronizers.txt $(FUNC_SDC) \
                   $(FLOW_CONFIG) $(FLOORPLAN_HOOKS) $(TOOLS_DIR)/tools.mk

floorplan: synth
	$(call staged,floorplan,$(FLOORPLAN_INPUTS),$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-floorplan,$(RESULTS)/2_floorplan.odb)

.PHONY: run-floorplan
run-floorplan:
	rm -rf $(FLOW_WORK)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/lens_warper.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
	$(FLOW) do-floorplan

# Placement
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(FUNC_SDC) $(FLOW_CONFIG) $(PLACE_HOOKS) $(TOOLS_DIR)/tools.mk

place: floorplan
	$(call staged,place,$(PLACE_INPUTS),$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-place,$(RESULTS)/3_place.odb)

.PHONY: run-place
run-place:
	rm -f $(RESULTS)/3_*
	$(FLOW) do-place
	cat $(REPORTS)/3_place_summary.txt

# DEF of the placed design, for the early sign-off run
early-def: place
	DESIGN_DB=$(RESULTS)/3_place.odb DEF_FILE=$(BUILD_DIR)/lens_warper_placed.def \
	  $(ROUTER) scripts/write_def.tcl
	@echo "Placed DEF: $(BUILD_DIR)/lens_warper_placed.def"

# Synthesis through global placement, with the checks that CI holds the flow to
ci-flow: floorplan
	$(call staged,ci-flow,$(PLACE_INPUTS) scripts/check_ci.tcl,$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-ci-flow,$(CI_DIR)/lens_warper.v)

.PHONY: run-ci-flow
run-ci-flow:
	rm -rf $(CI_RESULTS) $(CI_DIR)
	mkdir -p $(CI_RESULTS) $(CI_DIR)
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(CI_RESULTS)/
	$(FLOW) FLOW_VARIANT=ci do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	DESIGN_DB=$(CI_RESULTS)/3_3_place_gp.odb SDC_FILE=$(FUNC_SDC) CHECK_DIR=$(CI_DIR) \
	  $(ROUTER) scripts/check_ci.tcl 2>&1 | tee $(CI_DIR)/check.log

# Equivalence of the last ci-flow netlist with the RTL
equivalence: ci-flow
	$(EQUIVALENCE) $(EQUIV_DIR) $(CI_DIR)/lens_warper.v $(SYNTH_DIR)/stages $(NUM_CORES) $(RTL_FILES)

# Floorplan and scan targets, held against the placed design
check-floorplan: place
	DESIGN_DB=$(RESULTS)/3_place.odb FLOW_CONFIG=$(FLOW_CONFIG) $(ROUTER) scripts/check_floorplan.tcl

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(FLOW_WORK) $(CI_DIR) $(EQUIV_DIR)

# Reference model and testbench cases
.PHONY: cases cases-check model-check
cases:
	python3 model/make_cases.py tests/cases

cases-check:
	rm -rf $(BUILD_DIR)/cases
	mkdir -p $(BUILD_DIR)/cases
	python3 model/make_cases.py $(BUILD_DIR)/cases > /dev/null
	diff -r -x README.rst tests/cases $(BUILD_DIR)/cases

model-check:
	python3 model/test_model.py

# Own measurements that the sign-off command does not make
SIM_DIR = $(BUILD_DIR)/sim
NEWTON_FILES = rtl/clock_gate.v $(sort $(wildcard rtl/newton_*.v)) tests/models/ICGx2_ASAP7_75t_L.v

.PHONY: newton-loop reset-xcheck
newton-loop:
	mkdir -p $(SIM_DIR)
	$(SIMULATE) $(NEWTON_FILES) tests/unit/newton_loop_tb.v --top newton_loop_tb --seed 1 2>&1 | tee $(SIM_DIR)/newton_loop.log
	grep -q "^0 failed" $(SIM_DIR)/newton_loop.log

reset-xcheck:
	mkdir -p $(SIM_DIR)
	$(SIMULATE) $(RTL_FILES) tests/models/*.v tests/unit/reset_xcheck_tb.v --top reset_xcheck_tb --seed 1 2>&1 | tee $(SIM_DIR)/reset_xcheck.log
	grep -q "^0 failed" $(SIM_DIR)/reset_xcheck.log

# Local density of each floorplan region in the placed design
.PHONY: region-density
region-density: place
	DESIGN_DB=$(RESULTS)/3_place.odb $(ROUTER) scripts/region_density.tcl

# Early sign-off of the placed design's constraints and taps
.PHONY: early
early: early-def
	signoff run signoff/lens_warper.toml --early $(BUILD_DIR)/lens_warper_placed.def --out $(BUILD_DIR)/signoff/early

# Every check of a landing
.PHONY: test
test:
	scripts/run_checks.sh
