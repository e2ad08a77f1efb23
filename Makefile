# ============================================================================
# Makefile
# Build, layout, views and own checks of lens_warper
# ============================================================================

NUM_CORES ?= 8
PYTHON_EXE ?= python3
BUILD     ?= build

# Core clock period of the 1.2 GHz grades in ps, which constraints/func.sdc reads; release 1.4's
# stages run without it (rel14 below)
export CORE_PERIOD_PS := 833.333

# Memory set of the derivative (release 1.6): each cache bank is two 256x128 macros. Synthesis,
# equivalence and the simulations of the RTL take it; release 1.5 is rebuilt from its own commit
# (rel15 below).
export RTL_DEFINES := LW_CACHE_M128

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
ECO_RESULTS   = $(FLOW_WORK)/results/asap7/lens_warper/eco
VT_RESULTS    = $(FLOW_WORK)/results/asap7/lens_warper/vt
LOGS          = $(FLOW_WORK)/logs/asap7/lens_warper/base
LAYOUT_DIR    = $(BUILD_DIR)/layout
VIEWS_DIR     = $(BUILD_DIR)/views

RTL_FILES    ?= $(sort $(wildcard rtl/*.v))
FUNC_SDC      = constraints/func.sdc
FLOW_CONFIG   = flow/config.mk
BACKEND_CONFIG = flow/backend.mk
FLOORPLAN_HOOKS = flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/newton_region.tcl flow/pdn.tcl flow/layer_rc.tcl \
                  flow/pins.tcl flow/pins_release14.tcl
CTS_HOOKS       = tools/router_setup.tcl flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_reorder.tcl flow/clock_report.tcl \
                  constraints/flow.sdc
PLACE_HOOKS     = flow/global_place_skip_io.tcl flow/clone_registers.tcl flow/scan_stitch.tcl flow/pins.tcl flow/report_place.tcl flow/layer_rc.tcl \
                  flow/spare_cells.tcl flow/newton_region.tcl flow/global_place_density.tcl flow/global_place_finish.tcl

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES)

# Digest of files and settings, the core period and memory set among them; a missing file changes it too
digest = { sha256sum $(1) 2>&1; echo '$(2) $(CORE_PERIOD_PS) $(RTL_DEFINES)'; } | sha256sum | cut -d' ' -f1

# Every stage of one build folder runs at one thread count, because the flow's results depend on
# it. The first stage records the count, and a make at another count stops before it changes
# anything; give such a run a BUILD of its own.
THREAD_RECORD = $(BUILD_DIR)/threads
define thread_guard
	@mkdir -p $(BUILD_DIR)
	@if [ -f $(THREAD_RECORD) ] && [ "$$(cat $(THREAD_RECORD))" != "$(NUM_CORES)" ]; then \
	  echo "FAIL $(BUILD_DIR) holds stages built at $$(cat $(THREAD_RECORD)) threads, not NUM_CORES=$(NUM_CORES); use that count or another BUILD"; \
	  exit 1; \
	fi
	@echo "$(NUM_CORES)" > $(THREAD_RECORD)
endef

# A stage runs again when the digest of its inputs differs from its stamp, whatever the file dates.
# $(call staged,NAME,INPUT_FILES,SETTINGS,COMMANDS,OUTPUT_FILES)
define staged
	$(thread_guard)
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

.PHONY: all synth floorplan place cts grt route final eco vtswap views picture early-def ci-flow equivalence check-floorplan clean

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
# flow/config.mk includes flow/backend.mk, whose repair margins the floorplan's repair reads too
FLOORPLAN_INPUTS = $(SYNTH_DIR)/lens_warper.v $(SYNTH_DIR)/synchronizers.txt $(FUNC_SDC) \
                   $(FLOW_CONFIG) $(BACKEND_CONFIG) $(FLOORPLAN_HOOKS) $(TOOLS_DIR)/tools.mk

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
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb $(FUNC_SDC) $(FLOW_CONFIG) $(BACKEND_CONFIG) $(PLACE_HOOKS) $(TOOLS_DIR)/tools.mk

place: floorplan
	$(call staged,place,$(PLACE_INPUTS),$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-place,$(RESULTS)/3_place.odb)

.PHONY: run-place
run-place:
	rm -f $(RESULTS)/3_*
	$(FLOW) do-place
	cat $(REPORTS)/3_place_summary.txt

# Clock tree and timing repair
CTS_INPUTS = $(RESULTS)/3_place.odb $(FUNC_SDC) $(FLOW_CONFIG) $(BACKEND_CONFIG) $(CTS_HOOKS) $(TOOLS_DIR)/tools.mk

cts: place
	$(call staged,cts,$(CTS_INPUTS),$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-cts,$(RESULTS)/4_cts.odb)

.PHONY: run-cts
run-cts:
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) do-cts
	cat $(REPORTS)/4_clock_tree.rpt

# Global routing, judged before the detailed route starts
GRT_HOOKS = flow/global_route_prepare.tcl flow/global_route_report.tcl flow/timing_summary.tcl
GRT_INPUTS = $(RESULTS)/4_cts.odb $(FLOW_CONFIG) $(BACKEND_CONFIG) $(GRT_HOOKS) $(TOOLS_DIR)/tools.mk

grt: cts
	$(call staged,grt,$(GRT_INPUTS),$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-grt,$(RESULTS)/5_1_grt.odb)

.PHONY: run-grt
run-grt:
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(REPORTS)/5_summary.txt
	$(FLOW) do-5_1_grt
	grep -hiE "overflow" $(LOGS)/5_1_grt.log | tail -3
	cat $(REPORTS)/5_summary.txt

# Detailed routing, antennas and fillers
ROUTE_INPUTS = $(RESULTS)/5_1_grt.odb $(FLOW_CONFIG) $(BACKEND_CONFIG) flow/detail_route_report.tcl $(TOOLS_DIR)/tools.mk

route: grt
	$(call staged,route,$(ROUTE_INPUTS),$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-route,$(RESULTS)/5_route.odb)

.PHONY: run-route
run-route:
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	echo "Detailed route: $$(grep -c '^violation type' $(REPORTS)/5_route_drc.rpt || true) router violations" >> $(REPORTS)/5_summary.txt
	cat $(REPORTS)/5_summary.txt

# Final database, DEF, netlist and parasitics, and the GDS merged by KLayout
FINAL_INPUTS = $(RESULTS)/5_route.odb $(FLOW_CONFIG) $(BACKEND_CONFIG) $(TOOLS_DIR)/tools.mk

final: route
	$(call staged,final,$(FINAL_INPUTS),$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-final,$(RESULTS)/6_final.gds)

.PHONY: run-final
run-final:
	rm -f $(RESULTS)/6_*
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW) do-gds
	$(MAKE) --no-print-directory publish-layout LAYOUT_RESULTS=$(RESULTS)

# Timing ECO on the routed database, written as the fill stage of its own variant and finished there
ECO_INPUTS = $(RESULTS)/6_final.odb $(FLOW_CONFIG) $(BACKEND_CONFIG) flow/eco.tcl flow/clock_eco.tcl flow/port_drivers.tcl flow/timing_summary.tcl \
             flow/signoff_parasitics.tcl flow/extract_spef.tcl $(TOOLS_DIR)/tools.mk

eco: final
	$(call staged,eco,$(ECO_INPUTS),$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-eco,$(ECO_RESULTS)/6_final.odb)

.PHONY: run-eco
run-eco:
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	$(FLOW) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_RESULTS_DIR=$(ECO_RESULTS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(FLOW) FLOW_VARIANT=eco do-6_report
	grep -E "^(FAIL|Routed)" $(REPORTS)/7_eco.txt

# The ECO on constraints with a path that no repair can meet: the stage must fail on it
PROBE_RESULTS = $(FLOW_WORK)/results/asap7/lens_warper/ecoprobe
.PHONY: eco-probe
eco-probe: final
	rm -rf $(PROBE_RESULTS)
	mkdir -p $(PROBE_RESULTS)
	cp $(RESULTS)/6_final.odb $(PROBE_RESULTS)/
	cat $(RESULTS)/6_final.sdc tests/probes/eco_missed_path.sdc > $(PROBE_RESULTS)/6_final.sdc
	! $(FLOW) FLOW_VARIANT=ecoprobe run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_RESULTS_DIR=$(PROBE_RESULTS) > $(BUILD_DIR)/eco_probe.log 2>&1
	grep -E "^FAIL" $(BUILD_DIR)/eco_probe.log
	! ls $(PROBE_RESULTS)/6_1_fill.odb 2> /dev/null

# Threshold swap by slack on the routed database, its own variant with the RVT cells loaded
VT_INPUTS = $(ECO_RESULTS)/6_final.odb $(FLOW_CONFIG) $(BACKEND_CONFIG) flow/vt_swap.tcl flow/timing_summary.tcl \
            flow/signoff_parasitics.tcl flow/extract_spef.tcl \
            $(TOOLS_DIR)/tools.mk

vtswap: eco
	$(call staged,vtswap,$(VT_INPUTS),$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-vtswap,$(VT_RESULTS)/6_final.gds)

.PHONY: run-vtswap
run-vtswap:
	rm -rf $(VT_RESULTS)
	mkdir -p $(VT_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(VT_RESULTS)/6_eco.odb
	cp $(ECO_RESULTS)/6_final.sdc $(VT_RESULTS)/6_final.sdc
	$(FLOW) FLOW_VARIANT=vt run RUN_SCRIPT=$(ROOT)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=9_vt_swap
	cp $(VT_RESULTS)/6_1_fill.sdc $(VT_RESULTS)/6_final.sdc
	$(FLOW) FLOW_VARIANT=vt do-6_report
	$(FLOW) FLOW_VARIANT=vt do-gds
	cat $(FLOW_WORK)/reports/asap7/lens_warper/vt/9_vt_swap.txt
	$(MAKE) --no-print-directory publish-layout LAYOUT_RESULTS=$(VT_RESULTS)

# Release 1.4, the 1.0625 GHz grade, rebuilt by the files and stages of its last commit in a folder
# of its own. Those stages take release 1.2's layout and sources from commit d6eae63 and apply the
# release 1.3 and 1.4 patches to a copy, so the working tree's RTL, constraints and flow serve the
# 1.2 GHz grade alone. git reads the repository's history (GIT_DIR), and the stages repeat exactly
# at eight threads. The DEF must equal the signed-off one (runs/r14_metal_eco.rst).
REL14_COMMIT  = e3349fa
REL14_DEF_MD5 = 802cc4baecace49d84e7443c54371fab
REL14_DIR     = $(BUILD_DIR)/rel14
REL14_MAKE    = env -u CORE_PERIOD_PS -u RTL_DEFINES GIT_DIR=$(ROOT)/.git $(MAKE) --no-print-directory -C $(REL14_DIR)/src BUILD=$(REL14_DIR)/build NUM_CORES=8

.PHONY: rel14-src rel14 rel14-signoff
rel14-src:
	$(call staged,rel14-src,,$(REL14_COMMIT),$(MAKE) --no-print-directory run-rel14-src,$(REL14_DIR)/src/Makefile)

.PHONY: run-rel14-src
run-rel14-src:
	git cat-file -e $(REL14_COMMIT)^{commit}
	rm -rf $(REL14_DIR)/src
	mkdir -p $(REL14_DIR)/src
	git archive $(REL14_COMMIT) | tar -x -C $(REL14_DIR)/src

# Layout, gate and views of release 1.4, and its DEF digest
rel14: rel14-src
	$(REL14_MAKE) base eco14-start eco14-gate eco14-views eco14-src
	md5sum $(REL14_DIR)/build/eco14/layout/lens_warper.def | tee $(REL14_DIR)/def.md5
	[ "$$(cut -d' ' -f1 $(REL14_DIR)/def.md5)" = "$(REL14_DEF_MD5)" ] \
	  || { echo "FAIL the rebuilt release 1.4 differs from its signed-off DEF ($(REL14_DEF_MD5))"; exit 1; }

# Its sign-off configuration on the rebuilt layout
rel14-signoff: rel14
	env -u CORE_PERIOD_PS signoff run signoff/lens_warper_eco14.toml --out $(BUILD_DIR)/signoff/lens_warper_eco14

# Release 1.4's routed layout timed at the grade's period in a fresh OpenSTA session: its netlist,
# sign-off's parasitics from the rel14-signoff run, and the grade's SDC (plan section 15.2). The
# page is copied into doc/ as doc/rel14_at_833.rst.
REL14_AT_833 = $(BUILD_DIR)/rel14_at_833
.PHONY: rel14-at-833
rel14-at-833:
	mkdir -p $(REL14_AT_833)
	LIB_FILES="$(SLOW_LIBS)" NETLIST=$(REL14_DIR)/build/eco14/layout/lens_warper.v \
	  SPEF_FILE=$(BUILD_DIR)/signoff/lens_warper_eco14/parasitics/SS.spef SDC_FILE=$(FUNC_SDC) SPREAD_LIMIT=150 \
	  STAGE_TABLE=$(REL14_AT_833)/stages.csv STAGE_REGISTERS=$(REL14_AT_833)/registers.csv \
	  $(STA) scripts/stage_slack.tcl > $(REL14_AT_833)/stage_slack.log 2>&1 || { tail -5 $(REL14_AT_833)/stage_slack.log; exit 1; }
	grep -E "^(FIGURE|FAIL)" $(REL14_AT_833)/stage_slack.log
	python3 scripts/stage_report.py --stages $(REL14_AT_833)/stages.csv --registers $(REL14_AT_833)/registers.csv \
	  --title "Release 1.4's routed layout at 833.333 ps, SS" \
	  --source "Timed by make rel14-at-833 on the layout of commit ce3707a:" -o $(REL14_AT_833)/stages.rst

# Release 1.5, the 1.2 GHz grade with 256x256 cache banks, rebuilt by the files and stages of its
# last commit in a folder of their own, as release 1.4 is above; its stages read release 1.4's
# pins from a committed script, so they need no rel14 build. The DEF must equal the signed-off
# one (runs/r15_grade1200.rst).
REL15_COMMIT  = 2657651
REL15_DEF_MD5 = f65eda105993916dc3ed49db74ac5fbb
REL15_DIR     = $(BUILD_DIR)/rel15
REL15_MAKE    = env -u RTL_DEFINES GIT_DIR=$(ROOT)/.git $(MAKE) --no-print-directory -C $(REL15_DIR)/src BUILD=$(REL15_DIR)/build NUM_CORES=8

.PHONY: rel15-src rel15 rel15-signoff
rel15-src:
	$(call staged,rel15-src,,$(REL15_COMMIT),$(MAKE) --no-print-directory run-rel15-src,$(REL15_DIR)/src/Makefile)

.PHONY: run-rel15-src
run-rel15-src:
	git cat-file -e $(REL15_COMMIT)^{commit}
	rm -rf $(REL15_DIR)/src
	mkdir -p $(REL15_DIR)/src
	git archive $(REL15_COMMIT) | tar -x -C $(REL15_DIR)/src

# Layout and views of release 1.5, its DEF digest, and a copy of that DEF without its 256x256
# cache macros, which the derivative's [frozen] table starts from
rel15: rel15-src
	$(REL15_MAKE) vtswap views
	md5sum $(REL15_DIR)/build/layout/lens_warper.def | tee $(REL15_DIR)/def.md5
	[ "$$(cut -d' ' -f1 $(REL15_DIR)/def.md5)" = "$(REL15_DEF_MD5)" ] \
	  || { echo "FAIL the rebuilt release 1.5 differs from its signed-off DEF ($(REL15_DEF_MD5))"; exit 1; }
	python3 scripts/def_frame.py $(REL15_DIR)/build/layout/lens_warper.def $(REL15_DIR)/frame.def fakeram7_256x256

# Its sign-off configuration on the rebuilt layout, with the working tree's RTL of its memory set
rel15-signoff: rel15 rel14
	env -u RTL_DEFINES signoff run signoff/lens_warper_1200.toml -j $(NUM_CORES) --out $(BUILD_DIR)/signoff/lens_warper_1200

include eco/checks.mk

# Final files of the last layout stage
.PHONY: publish-layout
publish-layout:
	mkdir -p $(LAYOUT_DIR)
	cp $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_DIR)/lens_warper.odb
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_DIR)/lens_warper.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_DIR)/lens_warper.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_DIR)/lens_warper.v
	cp $(LAYOUT_RESULTS)/6_final.sdc $(LAYOUT_DIR)/lens_warper.sdc
	@echo "Layout: $(LAYOUT_DIR)/lens_warper.def, .gds and .odb from $(LAYOUT_RESULTS)"

# Views of the final layout: one session a corner, from the sign-off constraints without driving cells
VIEW_INPUTS = $(VT_RESULTS)/6_final.odb flow/views.tcl $(FUNC_SDC) constraints/shift.sdc $(TOOLS_DIR)/tools.mk \
              $(TOOLS_DIR)/view_setup.tcl
VIEW_HEADER = Generated by make views from the routed layout of lens_warper (flow/views.tcl); not edited by hand
VIEW_FLOW = $(FLOW) FLOW_VARIANT=vt run RUN_SCRIPT=$(ROOT)/flow/views.tcl VIEWS_DIR=$(VIEWS_DIR)

views: vtswap
	$(call staged,views,$(VIEW_INPUTS),$(ROUTER_VERSION),$(MAKE) --no-print-directory run-views,$(VIEWS_DIR)/lens_warper_fast.lib)

.PHONY: run-views
run-views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell $(FUNC_SDC) > $(VT_RESULTS)/8_views_func.sdc
	grep -v set_driving_cell constraints/shift.sdc > $(VT_RESULTS)/8_views_shift.sdc
	$(VIEW_FLOW) RUN_LOG_NAME_STEM=8_views_slow CORNERS= CORNER=WC VIEW_CORNER=slow
	$(VIEW_FLOW) RUN_LOG_NAME_STEM=8_views_fast CORNERS= CORNER=BC VIEW_CORNER=fast
	$(VIEW_FLOW) RUN_LOG_NAME_STEM=8_views_shift CORNERS= CORNER=WC VIEW_CORNER=shift
	sed -i '/generated-by: /d' $(VIEWS_DIR)/lens_warper.lef $(VIEWS_DIR)/lens_warper_slow.lib $(VIEWS_DIR)/lens_warper_fast.lib
	sed -i '1i # $(VIEW_HEADER)' $(VIEWS_DIR)/lens_warper.lef
	sed -i '1i /* $(VIEW_HEADER) */' $(VIEWS_DIR)/lens_warper_slow.lib $(VIEWS_DIR)/lens_warper_fast.lib
	cp $(VT_RESULTS)/6_final.gds $(VIEWS_DIR)/lens_warper.gds
	ls $(VIEWS_DIR)

# Committed copies of the derivative's LEF and Liberty views, which sign-off compares with the built ones
.PHONY: commit-views
commit-views: views
	mkdir -p views/m128
	cp $(VIEWS_DIR)/lens_warper.lef $(VIEWS_DIR)/lens_warper_slow.lib $(VIEWS_DIR)/lens_warper_fast.lib views/m128/

# Picture of the final layout
picture: vtswap
	cd $(LAYOUT_DIR) && DEF_FILE=lens_warper.def PICTURE_FILE=lens_warper.png PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(ROOT)/scripts/picture.tcl
	$(PYTHON_EXE) scripts/picture_units.py $(LAYOUT_DIR)/lens_warper.def $(LAYOUT_DIR)/lens_warper_units.png 1200 $(LAYOUT_LEFS)

# Picture of the floorplan stage with the macros named (doc/figures/floorplan_m128.png is a copy)
.PHONY: floorplan-picture
floorplan-picture: floorplan
	DESIGN_DB=$(RESULTS)/2_floorplan.odb DEF_FILE=$(BUILD_DIR)/lens_warper_floorplan.def $(ROUTER) scripts/write_def.tcl
	$(PYTHON_EXE) scripts/picture_units.py $(BUILD_DIR)/lens_warper_floorplan.def $(BUILD_DIR)/lens_warper_floorplan.png 1600 $(LAYOUT_LEFS)

# Own checks of the final layout
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
              $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x256.lef
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT SLVT RVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
            $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x256.lib

FAST_LIBS    = $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
STA          = sta -no_splash -exit

.PHONY: checks stage-slack clock-slew
checks: views early-def
	python3 scripts/slvt_share.py $(LAYOUT_DIR)/lens_warper.def 25
	python3 scripts/utilization.py $(LAYOUT_DIR)/lens_warper.def $(BUILD_DIR)/lens_warper_placed.def $(LAYOUT_LEFS)
	python3 scripts/clone_fanout.py $(LAYOUT_DIR)/lens_warper.def
	python3 scripts/hold_buffers.py $(LAYOUT_DIR)/lens_warper.def
	python3 scripts/placed_cells.py $(LAYOUT_DIR)/lens_warper.def $(SYNTH_DIR)/lens_warper.v

# Worst routed setup slack of each pipeline depth at SS
stage-slack: views
	LIB_FILES="$(SLOW_LIBS)" NETLIST=$(VIEWS_DIR)/lens_warper.v SPEF_FILE=$(VIEWS_DIR)/lens_warper_slow.spef \
	  SDC_FILE=$(FUNC_SDC) SPREAD_LIMIT=150 STAGE_TABLE=$(BUILD_DIR)/stages.csv \
	  STAGE_REGISTERS=$(BUILD_DIR)/stage_registers.csv $(STA) scripts/stage_slack.tcl

# Stage table page from the stage check's CSV and the flow's records
STAGE_PAGE ?= $(BUILD_DIR)/stages.rst
RUN_NAME   ?= latest
.PHONY: stage-table
stage-table:
	python3 scripts/stage_table.py --stages $(BUILD)/stages.csv --flow $(BUILD)/flow --synth $(BUILD)/synth \
	  --schedule doc/newton_schedule.rst --run $(RUN_NAME) --commit $$(git rev-parse --short HEAD) -o $(STAGE_PAGE)

# The stage check on a probe input that leaves one Newton depth light: it must fail there
.PHONY: stage-slack-probe
stage-slack-probe: views
	! LIB_FILES="$(SLOW_LIBS)" NETLIST=$(VIEWS_DIR)/lens_warper.v SPEF_FILE=$(VIEWS_DIR)/lens_warper_slow.spef \
	  SDC_FILE=$(FUNC_SDC) EXTRA_SDC=tests/probes/light_newton_depth.sdc SPREAD_LIMIT=450 \
	  STAGE_TABLE=$(BUILD_DIR)/stages_probe.csv $(STA) scripts/stage_slack.tcl > $(BUILD_DIR)/stage_slack_probe.log
	grep -E "newton 12|FIGURE stage_slack_spread|FAIL" $(BUILD_DIR)/stage_slack_probe.log
	grep -q "^FAIL stage slack spread " $(BUILD_DIR)/stage_slack_probe.log

# The stage check without the filter's valid chain: registers then lack a depth, and it must fail on them
.PHONY: stage-slack-probe-depthless
stage-slack-probe-depthless: views
	! LIB_FILES="$(SLOW_LIBS)" NETLIST=$(VIEWS_DIR)/lens_warper.v SPEF_FILE=$(VIEWS_DIR)/lens_warper_slow.spef \
	  SDC_FILE=$(FUNC_SDC) DROP_CHAIN='*stage_valid_q*' SPREAD_LIMIT=100000 \
	  STAGE_TABLE=$(BUILD_DIR)/stages_probe_depthless.csv $(STA) scripts/stage_slack.tcl > $(BUILD_DIR)/stage_slack_probe_depthless.log
	grep -E "FIGURE stage_registers_unscheduled|FAIL" $(BUILD_DIR)/stage_slack_probe_depthless.log
	grep -q "measured registers have no depth" $(BUILD_DIR)/stage_slack_probe_depthless.log

# The stage check with SI and SE taken for data pins of the y' registers: it then skips those scan flops,
# and it must fail on them
.PHONY: stage-slack-probe-skipped
stage-slack-probe-skipped: views
	! LIB_FILES="$(SLOW_LIBS)" NETLIST=$(VIEWS_DIR)/lens_warper.v SPEF_FILE=$(VIEWS_DIR)/lens_warper_slow.spef \
	  SDC_FILE=$(FUNC_SDC) DROP_SCAN_RULE='u_newton_step.u_core.y_new_30*' SPREAD_LIMIT=100000 \
	  STAGE_TABLE=$(BUILD_DIR)/stages_probe_skipped.csv $(STA) scripts/stage_slack.tcl > $(BUILD_DIR)/stage_slack_probe_skipped.log
	grep -E "y_new_30|FIGURE stage_registers_skipped|FAIL" $(BUILD_DIR)/stage_slack_probe_skipped.log
	grep -qE "^FAIL [0-9]+ SDFH.* registers skipped, without one data pin and one clock pin" \
	  $(BUILD_DIR)/stage_slack_probe_skipped.log

# Measurements of the recovery (plan section 12): power split from the sign-off report, cells
# that the flow added, slack over cells, registers behind clock gates and the worst paths into
# the output packer's counters. The router's hold against sign-off is hold-optimism (eco/checks.mk).
SIGNOFF_OUT = $(BUILD_DIR)/signoff/lens_warper_m128
.PHONY: power-split repair-cells slack-histogram gated-share packer-paths
power-split:
	python3 scripts/power_split.py $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/power/instances.tsv \
	  signoff/lens_warper_m128.limits.toml $(LAYOUT_DIR)/lens_warper.def --csv $(BUILD_DIR)/power_split.csv

repair-cells: views
	python3 scripts/repair_cells.py $(LAYOUT_DIR)/lens_warper.def $(SYNTH_DIR)/lens_warper.v $(LOGS) \
	  --netlist $(VIEWS_DIR)/lens_warper.v --spef $(VIEWS_DIR)/lens_warper_fast.spef --sdc $(FUNC_SDC) \
	  --libs "$(FAST_LIBS)" --work $(BUILD_DIR)/repair_cells --threads 4

slack-histogram: views
	LIB_FILES="$(SLOW_LIBS)" NETLIST=$(VIEWS_DIR)/lens_warper.v SPEF_FILE=$(VIEWS_DIR)/lens_warper_slow.spef \
	  SDC_FILE=$(FUNC_SDC) SLACK_TABLE=$(BUILD_DIR)/slack_histogram.csv $(STA) scripts/slack_histogram.tcl

gated-share: views
	LIB_FILES="$(SLOW_LIBS)" NETLIST=$(VIEWS_DIR)/lens_warper.v $(STA) scripts/gated_share.tcl

packer-paths: views
	LIB_FILES="$(SLOW_LIBS)" NETLIST=$(VIEWS_DIR)/lens_warper.v SPEF_FILE=$(VIEWS_DIR)/lens_warper_slow.spef \
	  SDC_FILE=$(FUNC_SDC) FROM_PORT=out_ready TO_REGISTERS='u_filter_path.u_output_packer.*_done_q*' \
	  $(STA) scripts/port_path.tcl

# Each corner's Liberty view against the routed netlist timed at that corner
.PHONY: views-check
views-check: views
	failed=0; \
	LIB_FILES="$(SLOW_LIBS)" NETLIST=$(VIEWS_DIR)/lens_warper.v SPEF_FILE=$(VIEWS_DIR)/lens_warper_slow.spef \
	  SDC_FILE=$(FUNC_SDC) VIEW_FILE=$(VIEWS_DIR)/lens_warper_slow.lib $(STA) scripts/check_views.tcl \
	  > $(BUILD_DIR)/views_check_slow.log || failed=1; \
	LIB_FILES="$(FAST_LIBS)" NETLIST=$(VIEWS_DIR)/lens_warper.v SPEF_FILE=$(VIEWS_DIR)/lens_warper_fast.spef \
	  SDC_FILE=$(FUNC_SDC) VIEW_FILE=$(VIEWS_DIR)/lens_warper_fast.lib $(STA) scripts/check_views.tcl \
	  > $(BUILD_DIR)/views_check_fast.log || failed=1; \
	grep -hE "^(FIGURE|FAIL)" $(BUILD_DIR)/views_check_slow.log $(BUILD_DIR)/views_check_fast.log; \
	exit $$failed

# Clock slew at every clock pin, each corner and mode, against the SDC's 60 ps
CLOCK_SLEW = NETLIST=$(VIEWS_DIR)/lens_warper.v SPEF_FILE=$(VIEWS_DIR)/lens_warper_slow.spef LIMIT=60 $(STA) scripts/clock_slew.tcl
clock-slew: views
	failed=0; \
	for mode in func shift; do \
	  LIB_FILES="$(SLOW_LIBS)" SDC_FILE=constraints/$$mode.sdc LABEL=ss_$$mode $(CLOCK_SLEW) || failed=1; \
	  LIB_FILES="$(TYPICAL_LIBS)" SDC_FILE=constraints/$$mode.sdc LABEL=tt_$$mode $(CLOCK_SLEW) || failed=1; \
	  LIB_FILES="$(FAST_LIBS)" SDC_FILE=constraints/$$mode.sdc LABEL=ff_$$mode $(CLOCK_SLEW) || failed=1; \
	done; \
	exit $$failed

# Insertion delay and skew of each clock at its flops, SS / TT / FF in func; VIEWS_DIR may name
# release 1.4's views (build/rel14/build/eco14/views) to read that layout beside the grade's
CLOCK_TREE = NETLIST=$(VIEWS_DIR)/lens_warper.v SPEF_FILE=$(VIEWS_DIR)/lens_warper_slow.spef SDC_FILE=$(FUNC_SDC) \
             $(STA) scripts/clock_tree.tcl
.PHONY: clock-tree
clock-tree: views
	failed=0; \
	LIB_FILES="$(SLOW_LIBS)" LABEL=ss $(CLOCK_TREE) || failed=1; \
	LIB_FILES="$(TYPICAL_LIBS)" LABEL=tt $(CLOCK_TREE) || failed=1; \
	LIB_FILES="$(FAST_LIBS)" LABEL=ff $(CLOCK_TREE) || failed=1; \
	exit $$failed

# Distance from every placed cell to the nearest spare of each kind on the final layout (plan
# section 15.6), and the same measure held to 1 um, which it must fail
SPARE_REACH ?= 70
.PHONY: spare-grid spare-grid-probe
spare-grid: vtswap
	python3 scripts/spare_grid.py $(LAYOUT_DIR)/lens_warper.def $(SPARE_REACH)

spare-grid-probe: vtswap
	! python3 scripts/spare_grid.py $(LAYOUT_DIR)/lens_warper.def 1 > $(BUILD_DIR)/spare_grid_probe.log
	grep -m1 "^FAIL" $(BUILD_DIR)/spare_grid_probe.log

# Pin placement commands from release 1.4's DEF, which the floorplan sources (flow/pins.tcl)
.PHONY: pin-script
pin-script: rel14
	python3 scripts/pin_script.py $(REL14_DIR)/build/eco14/layout/lens_warper.def flow/pins_release14.tcl

# The derivative's abstract against release 1.5's committed one (which equals release 1.4's): size
# and every pin, so that each release drops in (plan section 16), and a copy with one pin rectangle
# moved, which must fail
.PHONY: lef-compare lef-compare-probe
lef-compare: views
	python3 scripts/lef_compare.py views/g1200/lens_warper.lef $(VIEWS_DIR)/lens_warper.lef

lef-compare-probe:
	mkdir -p $(BUILD_DIR)
	sed '0,/^ *RECT /{s/^\( *RECT  *\)\([0-9]\)/\19\2/}' views/g1200/lens_warper.lef > $(BUILD_DIR)/lef_probe.lef
	! python3 scripts/lef_compare.py views/g1200/lens_warper.lef $(BUILD_DIR)/lef_probe.lef > $(BUILD_DIR)/lef_probe.log
	grep "^FAIL" $(BUILD_DIR)/lef_probe.log
	grep -q "^FAIL pin .*: shapes differ" $(BUILD_DIR)/lef_probe.log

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
	$(FLOW) FLOW_VARIANT=ci CLONE_REGISTERS=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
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

# Key border cases of register BORDER (release 1.3), written by the model
.PHONY: border-cases border-cases-check
border-cases:
	python3 model/make_cases.py --border eco/cases

border-cases-check:
	rm -rf $(BUILD_DIR)/border_cases
	mkdir -p $(BUILD_DIR)/border_cases
	python3 model/make_cases.py --border $(BUILD_DIR)/border_cases > /dev/null
	diff -r -x README.rst eco/cases $(BUILD_DIR)/border_cases

# Own measurements that the sign-off command does not make
SIM_DIR = $(BUILD_DIR)/sim
NEWTON_FILES = rtl/clock_gate.v $(sort $(wildcard rtl/newton_*.v)) tests/models/ICGx2_ASAP7_75t_L.v

.PHONY: newton-loop reset-xcheck scan-shift
newton-loop:
	mkdir -p $(SIM_DIR)
	$(SIMULATE) $(NEWTON_FILES) tests/unit/newton_loop_tb.v --top newton_loop_tb --seed 1 2>&1 | tee $(SIM_DIR)/newton_loop.log
	grep -q "^0 failed" $(SIM_DIR)/newton_loop.log

# Unit test of the guess FIFO, and the same test on a copy of it whose avail
# stays high through a clear, which it must fail
.PHONY: newton-fifo newton-fifo-probe
newton-fifo:
	mkdir -p $(SIM_DIR)
	$(SIMULATE) rtl/clock_gate.v rtl/newton_fifo.v tests/models/ICGx2_ASAP7_75t_L.v tests/unit/newton_fifo_tb.v \
	  --top newton_fifo_tb --seed 1 2>&1 | tee $(SIM_DIR)/newton_fifo.log
	grep -q "^0 failed" $(SIM_DIR)/newton_fifo.log

newton-fifo-probe:
	mkdir -p $(SIM_DIR)/probe
	sed "s/avail <= 1'b0;/avail <= 1'b1;/" rtl/newton_fifo.v > $(SIM_DIR)/probe/newton_fifo.v
	! cmp -s rtl/newton_fifo.v $(SIM_DIR)/probe/newton_fifo.v
	$(SIMULATE) rtl/clock_gate.v $(SIM_DIR)/probe/newton_fifo.v tests/models/ICGx2_ASAP7_75t_L.v tests/unit/newton_fifo_tb.v \
	  --top newton_fifo_tb --seed 1 > $(SIM_DIR)/newton_fifo_probe.log 2>&1 || true
	grep -E "^FAIL|failed:" $(SIM_DIR)/newton_fifo_probe.log
	grep -qE "^[1-9][0-9]* failed" $(SIM_DIR)/newton_fifo_probe.log

# The Newton step against the model's vectors, saturated solutions among them, and the same
# test on a copy whose positive saturation of y' is off by one bit, which it must fail
.PHONY: newton-saturation newton-saturation-probe
newton-saturation:
	mkdir -p $(SIM_DIR)
	python3 tests/unit/newton_vectors.py $(SIM_DIR)/newton_vectors.txt
	$(SIMULATE) $(NEWTON_FILES) tests/unit/newton_saturation_tb.v --top newton_saturation_tb --seed 1 \
	  +vectors=$(SIM_DIR)/newton_vectors.txt 2>&1 | tee $(SIM_DIR)/newton_saturation.log
	grep -q "^0 failed" $(SIM_DIR)/newton_saturation.log

newton-saturation-probe:
	mkdir -p $(SIM_DIR)/probe
	python3 tests/unit/newton_vectors.py $(SIM_DIR)/newton_vectors.txt
	sed "s/value\[39\] ? 20'sh80000 : 20'sh7ffff/value[39] ? 20'sh80000 : 20'sh7fffd/" rtl/newton_core.v > $(SIM_DIR)/probe/newton_core.v
	! cmp -s rtl/newton_core.v $(SIM_DIR)/probe/newton_core.v
	$(SIMULATE) $(filter-out rtl/newton_core.v,$(NEWTON_FILES)) $(SIM_DIR)/probe/newton_core.v tests/unit/newton_saturation_tb.v \
	  --top newton_saturation_tb --seed 1 +vectors=$(SIM_DIR)/newton_vectors.txt \
	  > $(SIM_DIR)/newton_saturation_probe.log 2>&1 || true
	grep -E "^FAIL|failed:" $(SIM_DIR)/newton_saturation_probe.log
	grep -qE "^[1-9][0-9]* failed" $(SIM_DIR)/newton_saturation_probe.log

# The fetch engine's addresses across a core reset, which must pass on the RTL and fail on a
# copy with mutant 110 of the sign-off draw (row step condition held at 1), or with the row
# step always taken; and a copy that the test cannot tell from the RTL, on which it must fail
FETCH_FILES = rtl/clock_gate.v rtl/fetch_engine.v tests/models/ICGx2_ASAP7_75t_L.v tests/unit/fetch_address_tb.v

.PHONY: mutant-110 mutant-110-probe mutant-110-probe-equivalent
mutant-110:
	$(MUTANT_TEST) $(SIM_DIR)/mutant_110 rtl/fetch_engine.v "s/end else if (request_load) begin/end else if (1'b1) begin/" \
	  fetch_address_tb $(FETCH_FILES)

mutant-110-probe:
	$(MUTANT_TEST) $(SIM_DIR)/mutant_110_probe rtl/fetch_engine.v "s/if (row_steps)/if (1'b1)/" \
	  fetch_address_tb $(FETCH_FILES)

mutant-110-probe-equivalent:
	mkdir -p $(SIM_DIR)
	! $(MUTANT_TEST) $(SIM_DIR)/mutant_110_equivalent rtl/fetch_engine.v "s/rows_left - 7'd1/rows_left + 7'd127/" \
	  fetch_address_tb $(FETCH_FILES) > $(SIM_DIR)/mutant_110_equivalent.log
	grep -q "FAIL the copy passes fetch_address_tb" $(SIM_DIR)/mutant_110_equivalent.log

# Unit test of the coordinate ring's writes at every phase of the eight-cycle frame, and the same
# test on a copy whose words take the odd pixel into their even half, which it must fail
COORD_RING_FILES = rtl/clock_gate.v rtl/coord_ram.v tests/models/fakeram_256x128.v tests/models/ICGx2_ASAP7_75t_L.v \
                   tests/unit/coord_ring_tb.v
.PHONY: coord-ring coord-ring-probe
coord-ring:
	mkdir -p $(SIM_DIR)
	$(SIMULATE) rtl/coord_buffer.v $(COORD_RING_FILES) --top coord_ring_tb --seed 1 2>&1 | tee $(SIM_DIR)/coord_ring.log
	grep -q "^0 failed" $(SIM_DIR)/coord_ring.log

coord-ring-probe:
	mkdir -p $(SIM_DIR)/probe
	sed -e "s/word_even_xs <= even_xs;/word_even_xs <= sm_xs;/" -e "s/word_even_ys <= even_ys;/word_even_ys <= sm_ys;/" \
	  rtl/coord_buffer.v > $(SIM_DIR)/probe/coord_buffer.v
	! cmp -s rtl/coord_buffer.v $(SIM_DIR)/probe/coord_buffer.v
	$(SIMULATE) $(SIM_DIR)/probe/coord_buffer.v $(COORD_RING_FILES) --top coord_ring_tb --seed 1 > $(SIM_DIR)/coord_ring_probe.log 2>&1 || true
	grep -m 4 "^FAIL" $(SIM_DIR)/coord_ring_probe.log
	grep -E "^[1-9][0-9]* failed" $(SIM_DIR)/coord_ring_probe.log

reset-xcheck:
	mkdir -p $(SIM_DIR)
	$(SIMULATE) $(addprefix +define+,$(RTL_DEFINES)) $(RTL_FILES) tests/models/*.v tests/unit/reset_xcheck_tb.v --top reset_xcheck_tb --seed 1 2>&1 | tee $(SIM_DIR)/reset_xcheck.log
	grep -q "^0 failed" $(SIM_DIR)/reset_xcheck.log

# Scan shift through every chain of the final netlist
scan-shift: vtswap
	mkdir -p $(SIM_DIR)
	$(CELL_MODELS) $(SIM_DIR)/cells.v > $(SIM_DIR)/cells.log 2>&1
	$(SIMULATE) -nospecify $(SIM_DIR)/cells.v tests/models/*.v $(LAYOUT_DIR)/lens_warper.v tests/unit/scan_shift_tb.v \
	  --top scan_shift_tb --seed 1 2>&1 | tee $(SIM_DIR)/scan_shift.log
	grep -q "^0 failed" $(SIM_DIR)/scan_shift.log

# Four-state reset check of the final netlist
.PHONY: reset-xcheck-netlist
reset-xcheck-netlist: vtswap
	mkdir -p $(SIM_DIR)
	$(CELL_MODELS) $(SIM_DIR)/cells.v > $(SIM_DIR)/cells.log 2>&1
	$(SIMULATE) -nospecify $(SIM_DIR)/cells.v tests/models/*.v $(LAYOUT_DIR)/lens_warper.v tests/unit/reset_xcheck_tb.v \
	  --top reset_xcheck_tb --seed 1 2>&1 | tee $(SIM_DIR)/reset_xcheck_netlist.log
	grep -q "^0 failed" $(SIM_DIR)/reset_xcheck_netlist.log

# Local density of each floorplan region in the placed design
.PHONY: region-density
region-density: place
	DESIGN_DB=$(RESULTS)/3_place.odb $(ROUTER) scripts/region_density.tcl

# Early sign-off of the placed design's constraints and taps
.PHONY: early
early: early-def
	signoff run signoff/lens_warper_m128.toml --early $(BUILD_DIR)/lens_warper_placed.def --out $(BUILD_DIR)/signoff/early

# The thread guard on a scratch build folder that records eight threads: a make at three must stop
# before its first stage, and leave nothing behind
.PHONY: thread-guard-probe
thread-guard-probe:
	rm -rf $(BUILD_DIR)/guard_probe
	mkdir -p $(BUILD_DIR)/guard_probe
	echo 8 > $(BUILD_DIR)/guard_probe/threads
	! $(MAKE) --no-print-directory synth BUILD=$(BUILD_DIR)/guard_probe NUM_CORES=3 > $(BUILD_DIR)/guard_probe.log 2>&1
	grep "^FAIL" $(BUILD_DIR)/guard_probe.log
	[ "$$(ls $(BUILD_DIR)/guard_probe)" = threads ]

# Whole sign-off from a clean checkout: layout, own checks and the sign-off command
.PHONY: signoff
signoff:
	scripts/run_signoff.sh

# Every check of a landing
.PHONY: test
test:
	scripts/run_checks.sh

# Unit benches of the cache bank wrapper and of the fetch engine's windows off the frame, and the
# probes of the derivative's review (doc/design_review.rst section 7)
include tests/unit/units.mk
include tests/unit/review.mk
