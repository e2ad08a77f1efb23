# ============================================================================
# eco.mk
# Release 1.3: patched RTL, synthesis and the ECO stages
# ============================================================================

ECO_DIR       = $(BUILD_DIR)/eco
ECO_SRC       = $(ECO_DIR)/src
ECO_SYNTH     = $(ECO_DIR)/synth
ECO_WORK      = $(ECO_DIR)/flow
ECO_VARIANT   = eco13
ECO_RESULTS13 = $(ECO_WORK)/results/asap7/lens_warper/$(ECO_VARIANT)
ECO_REPORTS13 = $(ECO_WORK)/reports/asap7/lens_warper/$(ECO_VARIANT)
ECO_LAYOUT    = $(ECO_DIR)/layout
BASE_RESULTS  = $(BASE_DIR)/build/flow/results/asap7/lens_warper/vt
ECO_FLOW      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/eco/config.mk \
                WORK_HOME=$(ECO_WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ECO_VARIANT)
ECO_LEFS      = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x256.lef

.PHONY: eco-src run-eco-src eco-synth run-eco-synth eco-patch run-eco-patch eco-repair run-eco-repair eco-layout

# RTL and testbench of release 1.2 with the release 1.3 patches applied, in a copy
eco-src:
	$(call staged,eco-src,eco/rtl.patch eco/tb.patch $(RTL_FILES) tb/lens_warper_tb.sv,,$(MAKE) --no-print-directory run-eco-src,$(ECO_SRC)/rtl/lens_warper.v)

run-eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SRC) < eco/tb.patch
	find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }

# Synthesis of the new RTL, the reference of the equivalence check
eco-synth: eco-src
	$(call staged,eco-synth,$(ECO_SRC)/rtl/*.v $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(NUM_CORES) $(SYNTH_VERSION),$(MAKE) --no-print-directory run-eco-synth,$(ECO_SYNTH)/lens_warper.v)

run-eco-synth:
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SRC) && ( time $(SYNTH_EXE) $(abspath $(TOOLS_DIR))/synth.tcl $(ECO_SYNTH) $(NUM_CORES) $(ROOT)/$(FUNC_SDC) \
	  $$(ls rtl/*.v | sort) ) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	grep -E "FLOW-040|^real" $(ECO_SYNTH)/synth.log

# Patch of the routed start layout: changed cones, new registers, swept gates and spares, routed
PATCH_INPUTS = $(BASE_RESULTS)/6_final.odb $(BASE_DIR)/build/synth/lens_warper.v $(BASE_LAYOUT)/lens_warper.v \
               $(BASE_LAYOUT)/lens_warper.def $(ECO_SYNTH)/lens_warper.v eco/patch_cones.py eco/patch.tcl \
               eco/spare_cells.tcl eco/forced_sinks.txt eco/config.mk $(FLOW_CONFIG) $(BACKEND_CONFIG) $(TOOLS_DIR)/tools.mk

eco-patch: base eco-synth
	$(call staged,eco-patch,$(PATCH_INPUTS),$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-eco-patch,$(ECO_RESULTS13)/6_patched.odb)

run-eco-patch:
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS13) $(ECO_REPORTS13)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS13)/6_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS13)/6_start.sdc
	$(PYTHON_EXE) eco/patch_cones.py --old $(BASE_DIR)/build/synth/lens_warper.v --new $(ECO_SYNTH)/lens_warper.v \
	  --routed $(BASE_LAYOUT)/lens_warper.v --def $(BASE_LAYOUT)/lens_warper.def --lef $(ECO_LEFS) --lib $(SLOW_LIBS) \
	  --force eco/forced_sinks.txt --tcl $(ECO_RESULTS13)/patch_edits.tcl --report $(ECO_REPORTS13)/10_patch_cones.txt
	$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/patch.tcl RUN_LOG_NAME_STEM=10_patch PATCH_TCL=$(ECO_RESULTS13)/patch_edits.tcl
	grep -E "^(Patch|Spares)" $(ECO_WORK)/logs/asap7/lens_warper/$(ECO_VARIANT)/10_patch.log

# Repair on freshly extracted wires, routing, fill, final files and GDS
REPAIR_INPUTS = $(ECO_RESULTS13)/6_patched.odb eco/repair.tcl eco/port_drivers.tcl eco/base_hold_cells.txt eco/config.mk $(FLOW_CONFIG) $(BACKEND_CONFIG) \
                flow/timing_summary.tcl $(TOOLS_DIR)/tools.mk

eco-repair: eco-patch
	$(call staged,eco-repair,$(REPAIR_INPUTS),$(NUM_CORES) $(ROUTER_VERSION) $(ECO_SETUP_MARGIN),$(MAKE) --no-print-directory run-eco-repair,$(ECO_LAYOUT)/lens_warper.gds)

ECO_SETUP_MARGIN ?= 45

run-eco-repair:
	rm -f $(ECO_RESULTS13)/6_1_* $(ECO_RESULTS13)/6_final.* $(ECO_RESULTS13)/11_*
	$(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/eco/repair.tcl RUN_LOG_NAME_STEM=11_repair PATCH_TCL=$(ECO_RESULTS13)/patch_edits.tcl \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_CELLS_FILE=$(ECO_RESULTS13)/hold_cells.txt \
	  BASE_HOLD_CELLS_FILE=$(ROOT)/eco/base_hold_cells.txt
	cp $(ECO_RESULTS13)/6_1_fill.sdc $(ECO_RESULTS13)/6_final.sdc
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds
	cat $(ECO_REPORTS13)/11_repair.txt | head -3
	$(MAKE) --no-print-directory publish-layout LAYOUT_RESULTS=$(ECO_RESULTS13) LAYOUT_DIR=$(ECO_LAYOUT)
	$(MAKE) --no-print-directory -j2 timing-gate $(ECO_GATE)

# The stage ends with the written netlist timed in fresh sessions against the release's bars
ECO_GATE = GATE_NETLIST=$(ECO_LAYOUT)/lens_warper.v GATE_DEF=$(ECO_LAYOUT)/lens_warper.def \
           GATE_DB=$(ECO_LAYOUT)/lens_warper.odb GATE_WORK=$(ECO_DIR)/gate

eco-layout: eco-repair

# ----------------------------------------------------------------------------
# Views, picture and own checks of the ECO layout
# ----------------------------------------------------------------------------
ECO_VIEWS     = $(ECO_DIR)/views
ECO_VIEW_FLOW = $(ECO_FLOW) run RUN_SCRIPT=$(ROOT)/flow/views.tcl VIEWS_DIR=$(ECO_VIEWS)

.PHONY: eco-views run-eco-views eco-commit-views eco-picture eco-checks eco-verify eco-frozen eco-frozen-check spare-grid

eco-views: eco-repair
	$(call staged,eco-views,$(ECO_RESULTS13)/6_final.odb flow/views.tcl $(FUNC_SDC) constraints/shift.sdc \
	  $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/view_setup.tcl,$(ROUTER_VERSION),$(MAKE) --no-print-directory run-eco-views,$(ECO_VIEWS)/lens_warper_fast.lib)

run-eco-views:
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	grep -v set_driving_cell $(FUNC_SDC) > $(ECO_RESULTS13)/8_views_func.sdc
	grep -v set_driving_cell constraints/shift.sdc > $(ECO_RESULTS13)/8_views_shift.sdc
	$(ECO_VIEW_FLOW) RUN_LOG_NAME_STEM=8_views_slow CORNERS= CORNER=WC VIEW_CORNER=slow
	$(ECO_VIEW_FLOW) RUN_LOG_NAME_STEM=8_views_fast CORNERS= CORNER=BC VIEW_CORNER=fast
	$(ECO_VIEW_FLOW) RUN_LOG_NAME_STEM=8_views_shift CORNERS= CORNER=WC VIEW_CORNER=shift
	sed -i '/generated-by: /d' $(ECO_VIEWS)/lens_warper.lef $(ECO_VIEWS)/lens_warper_slow.lib $(ECO_VIEWS)/lens_warper_fast.lib
	sed -i '1i # $(VIEW_HEADER)' $(ECO_VIEWS)/lens_warper.lef
	sed -i '1i /* $(VIEW_HEADER) */' $(ECO_VIEWS)/lens_warper_slow.lib $(ECO_VIEWS)/lens_warper_fast.lib
	cp $(ECO_RESULTS13)/6_final.gds $(ECO_VIEWS)/lens_warper.gds

# Committed copies of the release 1.3 views, which sign-off compares with the built ones
eco-commit-views: eco-views
	mkdir -p views/eco
	cp $(ECO_VIEWS)/lens_warper.lef $(ECO_VIEWS)/lens_warper_slow.lib $(ECO_VIEWS)/lens_warper_fast.lib views/eco/

eco-picture: eco-repair
	sed -n '/^set patch_cells {/,/^}/p' $(ECO_RESULTS13)/patch_edits.tcl | sed -n 's/^  {{\([^}]*\)}.*/\1/p' | tr -d '\\' \
	  > $(ECO_DIR)/patch_cells.txt
	test -s $(ECO_DIR)/patch_cells.txt
	PATCH_CELLS=$(ECO_DIR)/patch_cells.txt $(MAKE) --no-print-directory picture -o vtswap LAYOUT_DIR=$(ECO_LAYOUT)

# Layout measures of the ECO: SLVT share, utilization, register copies, hold cells, placed cells
eco-checks: eco-repair
	$(MAKE) --no-print-directory -C $(BASE_DIR)/src BUILD=$(BASE_DIR)/build NUM_CORES=$(NUM_CORES) early-def
	python3 scripts/slvt_share.py $(ECO_LAYOUT)/lens_warper.def 25
	python3 scripts/utilization.py $(ECO_LAYOUT)/lens_warper.def $(BASE_DIR)/build/lens_warper_placed.def $(LAYOUT_LEFS)
	python3 scripts/clone_fanout.py $(ECO_LAYOUT)/lens_warper.def
	python3 scripts/hold_buffers.py $(ECO_LAYOUT)/lens_warper.def
	python3 scripts/placed_cells.py $(ECO_LAYOUT)/lens_warper.def $(ECO_SYNTH)/lens_warper.v

# Every register, macro input and output of the new synthesis against the final netlist, by random
# simulation, and the same comparison against the unpatched start, which must fail
eco-verify: eco-repair
	$(PYTHON_EXE) eco/patch_cones.py --verify $(ECO_LAYOUT)/lens_warper.v --new $(ECO_SYNTH)/lens_warper.v \
	  --lef $(ECO_LEFS) --lib $(SLOW_LIBS)
	! $(PYTHON_EXE) eco/patch_cones.py --verify $(BASE_LAYOUT)/lens_warper.v --new $(ECO_SYNTH)/lens_warper.v \
	  --lef $(ECO_LEFS) --lib $(SLOW_LIBS) > $(ECO_DIR)/verify_start.log
	grep -E "^verify" $(ECO_DIR)/verify_start.log

# Frozen-check exceptions from this build, which must equal the committed ones
eco-frozen: eco-repair
	$(PYTHON_EXE) eco/frozen_except.py build/base12/build/layout/lens_warper.def $(ECO_LAYOUT)/lens_warper.def \
	  $(ECO_RESULTS13)/patch_edits.tcl signoff/lens_warper_eco_frozen.toml

eco-frozen-check: eco-repair
	$(PYTHON_EXE) eco/frozen_except.py build/base12/build/layout/lens_warper.def $(ECO_LAYOUT)/lens_warper.def \
	  $(ECO_RESULTS13)/patch_edits.tcl $(ECO_DIR)/frozen.toml
	diff signoff/lens_warper_eco_frozen.toml $(ECO_DIR)/frozen.toml

# Spare cells within reach of every placed cell, and the same measure with a limit that it must fail
SPARE_REACH_UM = 70
spare-grid: eco-repair
	$(PYTHON_EXE) eco/spare_grid.py $(ECO_LAYOUT)/lens_warper.def $(SPARE_REACH_UM)
	! $(PYTHON_EXE) eco/spare_grid.py $(ECO_LAYOUT)/lens_warper.def 5 > $(ECO_DIR)/spare_grid_probe.log
	grep -m1 FAIL $(ECO_DIR)/spare_grid_probe.log

# Equivalence of the new synthesis with the patched RTL, as CI holds the start flow's netlist
.PHONY: eco-equivalence border-cases border-cases-check
eco-equivalence: eco-synth
	$(EQUIVALENCE) $(ECO_DIR)/equivalence $(ECO_SYNTH)/lens_warper.v $(ECO_SYNTH)/stages $(NUM_CORES) \
	  $$(ls $(ECO_SRC)/rtl/*.v | sort)

# Key border cases, written by the model
border-cases:
	python3 model/make_cases.py --border eco/cases

border-cases-check:
	rm -rf $(BUILD_DIR)/border_cases
	mkdir -p $(BUILD_DIR)/border_cases
	python3 model/make_cases.py --border $(BUILD_DIR)/border_cases > /dev/null
	diff -r -x README.rst eco/cases $(BUILD_DIR)/border_cases

# Worst setup and hold paths through the patched cells, on sign-off's own netlist view of the layout
.PHONY: patch-paths
patch-paths: eco-repair
	sed -n '/^set patch_cells {/,/^}/p' $(ECO_RESULTS13)/patch_edits.tcl | sed -n 's/^  {{\([^}]*\)}.*/\1/p' | tr -d '\\' \
	  > $(ECO_DIR)/patch_cells.txt
	LIB_FILES="$(SLOW_LIBS)" NETLIST=$(ECO_LAYOUT)/lens_warper.v SPEF_FILE=$(ECO_DIR)/gate/lens_warper.spef \
	  SDC_FILE=$(FUNC_SDC) CELLS_FILE=$(ECO_DIR)/patch_cells.txt $(STA) scripts/patch_paths.tcl > $(ECO_DIR)/patch_paths.txt
	grep -E "^(Patch cells|FAIL)" $(ECO_DIR)/patch_paths.txt
