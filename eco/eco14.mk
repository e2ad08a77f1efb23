# ============================================================================
# eco14.mk
# Release 1.4: metal-only patch on the spare cells
# ============================================================================

ECO14_DIR      = $(BUILD_DIR)/eco14
ECO14_SRC      = $(ECO14_DIR)/src
ECO14_SYNTH    = $(ECO14_DIR)/synth
ECO14_WORK     = $(ECO14_DIR)/flow
ECO14_VARIANT  = eco14
ECO14_RESULTS  = $(ECO14_WORK)/results/asap7/lens_warper/$(ECO14_VARIANT)
ECO14_LAYOUT   = $(ECO14_DIR)/layout
ECO14_FLOW     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/eco/config.mk \
                 WORK_HOME=$(ECO14_WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(ECO14_VARIANT)

# Release 1.3's routed layout, which the stages below start from
ECO13_DEF_MD5  = dc55f0742d31f0215b1e02a8a1038f9c
HELD_LAYERS    = V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
SPARE_LIBS     = $(foreach lib,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                 OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(lib))

.PHONY: eco14-src run-eco14-src eco14-synth run-eco14-synth eco14-start eco14-patch run-eco14-patch \
        eco14-route run-eco14-route eco14-layout run-eco14-layout eco14-gate

# RTL and testbench with the release 1.3 and 1.4 patches applied, in a copy
eco14-src:
	$(call staged,eco14-src,eco/rtl.patch eco/tb.patch eco/rtl14.patch eco/tb14.patch $(RTL_FILES) tb/lens_warper_tb.sv,,$(MAKE) --no-print-directory run-eco14-src,$(ECO14_SRC)/rtl/lens_warper.v)

run-eco14-src:
	rm -rf $(ECO14_SRC)
	mkdir -p $(ECO14_SRC)
	cp -r rtl tb $(ECO14_SRC)/
	for name in rtl tb rtl14 tb14; do patch -s -p1 -d $(ECO14_SRC) < eco/$$name.patch || exit 1; done
	find $(ECO14_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; }

# Synthesis of the new RTL, the reference of the equivalence check
eco14-synth: eco14-src
	$(call staged,eco14-synth,$(ECO14_SRC)/rtl/*.v $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(NUM_CORES) $(SYNTH_VERSION),$(MAKE) --no-print-directory run-eco14-synth,$(ECO14_SYNTH)/lens_warper.v)

run-eco14-synth:
	rm -rf $(ECO14_SYNTH)
	mkdir -p $(ECO14_SYNTH)
	cd $(ECO14_SRC) && ( time $(SYNTH_EXE) $(abspath $(TOOLS_DIR))/synth.tcl $(ECO14_SYNTH) $(NUM_CORES) $(ROOT)/$(FUNC_SDC) \
	  $$(ls rtl/*.v | sort) ) > $(ECO14_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO14_SYNTH)/synth.log; exit 1; }
	grep -E "FLOW-040|^real" $(ECO14_SYNTH)/synth.log

# Release 1.3's layout, rebuilt by its own stages, must be the signed-off one
eco14-start: eco-repair eco-synth
	mkdir -p $(ECO14_DIR)
	md5sum $(ECO_LAYOUT)/lens_warper.def | tee $(ECO14_DIR)/start.md5
	[ "$$(cut -d' ' -f1 $(ECO14_DIR)/start.md5)" = "$(ECO13_DEF_MD5)" ] \
	  || { echo "FAIL the rebuilt start differs from release 1.3's DEF ($(ECO13_DEF_MD5))"; exit 1; }

# Patch logic on the spare kinds, bound to spares
ECO14_PATCH_INPUTS = $(ECO_LAYOUT)/lens_warper.v $(ECO_LAYOUT)/lens_warper.def $(ECO_SYNTH)/lens_warper.v \
                     $(ECO14_SYNTH)/lens_warper.v eco/spare_patch.py eco/patch_cones.py eco/patch14.v \
                     eco/patch14_points.txt eco/repair14.txt $(TOOLS_DIR)/tools.mk

eco14-patch: eco14-start eco14-synth
	$(call staged,eco14-patch,$(ECO14_PATCH_INPUTS),$(SYNTH_VERSION),$(MAKE) --no-print-directory run-eco14-patch,$(ECO14_DIR)/patch/edits.json)

run-eco14-patch:
	rm -rf $(ECO14_DIR)/patch
	mkdir -p $(ECO14_DIR)/patch
	$(PYTHON_EXE) eco/spare_patch.py --old $(ECO_SYNTH)/lens_warper.v --new $(ECO14_SYNTH)/lens_warper.v \
	  --routed $(ECO_LAYOUT)/lens_warper.v --def $(ECO_LAYOUT)/lens_warper.def --lef $(ECO_LEFS) --lib $(SLOW_LIBS) \
	  --spare-lib $(SPARE_LIBS) --patch eco/patch14.v --points eco/patch14_points.txt --repairs eco/repair14.txt \
	  --synthesis "$(SYNTH_EXE)" \
	  --work $(ECO14_DIR)/patch --edits $(ECO14_DIR)/patch/edits.json --report $(ECO14_DIR)/patch/report.txt

# Route on M1 to M4 with every other wire held, and the router's check against the start
ECO14_ROUTE_INPUTS = $(ECO14_DIR)/patch/edits.json $(ECO_LAYOUT)/lens_warper.def eco/metal_edit.py eco/metal_route.tcl \
                     eco/metal_route.sh eco/metal_splice.py eco/metal_check.tcl eco/metal_compare.py $(TOOLS_DIR)/tools.mk

eco14-route: eco14-patch
	$(call staged,eco14-route,$(ECO14_ROUTE_INPUTS),$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-eco14-route,$(ECO14_DIR)/metal.def)

run-eco14-route:
	rm -rf $(ECO14_DIR)/route
	ROUTER="$(ROUTER)" PYTHON_EXE=$(PYTHON_EXE) LEF_FILES="$(GATE_LEFS)" \
	  eco/metal_route.sh $(ECO_LAYOUT)/lens_warper.def $(ECO14_DIR)/patch/edits.json $(ECO14_DIR)/route \
	  $(ECO14_DIR)/metal.def

# Database of the routed DEF, final reports, GDS and the published layout
ECO14_LAYOUT_INPUTS = $(ECO14_DIR)/metal.def $(ECO14_DIR)/patch/used_spares.txt eco/metal_layout.tcl eco/layer_diff.py \
                      eco/config.mk $(FLOW_CONFIG) $(BACKEND_CONFIG) $(TOOLS_DIR)/tools.mk

eco14-layout: eco14-route
	$(call staged,eco14-layout,$(ECO14_LAYOUT_INPUTS),$(NUM_CORES) $(ROUTER_VERSION),$(MAKE) --no-print-directory run-eco14-layout,$(ECO14_LAYOUT)/lens_warper.gds)

run-eco14-layout:
	rm -rf $(ECO14_WORK) $(ECO14_LAYOUT)
	mkdir -p $(ECO14_RESULTS)
	LEF_FILES="$(GATE_LEFS)" FINAL_DEF=$(ECO14_DIR)/metal.def USED_SPARES=$(ECO14_DIR)/patch/used_spares.txt \
	  DESIGN_DB=$(ECO14_RESULTS)/6_1_fill.odb $(ROUTER) eco/metal_layout.tcl > $(ECO14_DIR)/layout.log 2>&1 \
	  || { tail -5 $(ECO14_DIR)/layout.log; exit 1; }
	grep "^Spares" $(ECO14_DIR)/layout.log
	cp $(ECO_RESULTS13)/6_final.sdc $(ECO14_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS13)/6_final.sdc $(ECO14_RESULTS)/6_final.sdc
	$(ECO14_FLOW) do-6_report
	$(ECO14_FLOW) do-gds
	$(MAKE) --no-print-directory publish-layout LAYOUT_RESULTS=$(ECO14_RESULTS) LAYOUT_DIR=$(ECO14_LAYOUT)
	$(PYTHON_EXE) eco/layer_diff.py $(ECO_LAYOUT)/lens_warper.def $(ECO14_LAYOUT)/lens_warper.def \
	  --held $(HELD_LAYERS) > $(ECO14_DIR)/layer_diff.txt || { cat $(ECO14_DIR)/layer_diff.txt; exit 1; }
	cat $(ECO14_DIR)/layer_diff.txt

# Repair and gate: the written netlist timed on fresh parasitics in fresh sessions, and every
# endpoint's hold in the timing that a repair would judge by, held to the margin of plan 9.4
ECO14_GATE = GATE_NETLIST=$(ECO14_LAYOUT)/lens_warper.v GATE_DEF=$(ECO14_LAYOUT)/lens_warper.def \
             GATE_DB=$(ECO14_LAYOUT)/lens_warper.odb GATE_WORK=$(ECO14_DIR)/gate

eco14-gate: eco14-layout
	$(MAKE) --no-print-directory -j2 timing-gate $(ECO14_GATE)
	$(MAKE) --no-print-directory slew-check $(ECO14_GATE)
	$(MAKE) --no-print-directory hold-margin $(ECO14_GATE) HOLD_MODES="func shift"

# ----------------------------------------------------------------------------
# Views, picture and own checks of the release 1.4 layout
# ----------------------------------------------------------------------------
ECO14_VIEWS     = $(ECO14_DIR)/views
ECO14_VIEW_FLOW = $(ECO14_FLOW) run RUN_SCRIPT=$(ROOT)/flow/views.tcl VIEWS_DIR=$(ECO14_VIEWS)

.PHONY: eco14-views run-eco14-views eco14-commit-views eco14-picture eco14-checks eco14-verify \
        eco14-layers-probe spare-grid14 patch-paths14 eco14-equivalence

eco14-views: eco14-layout
	$(call staged,eco14-views,$(ECO14_RESULTS)/6_final.odb flow/views.tcl $(FUNC_SDC) constraints/shift.sdc \
	  $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/view_setup.tcl,$(ROUTER_VERSION),$(MAKE) --no-print-directory run-eco14-views,$(ECO14_VIEWS)/lens_warper_fast.lib)

run-eco14-views:
	rm -rf $(ECO14_VIEWS)
	mkdir -p $(ECO14_VIEWS)
	grep -v set_driving_cell $(FUNC_SDC) > $(ECO14_RESULTS)/8_views_func.sdc
	grep -v set_driving_cell constraints/shift.sdc > $(ECO14_RESULTS)/8_views_shift.sdc
	$(ECO14_VIEW_FLOW) RUN_LOG_NAME_STEM=8_views_slow CORNERS= CORNER=WC VIEW_CORNER=slow
	$(ECO14_VIEW_FLOW) RUN_LOG_NAME_STEM=8_views_fast CORNERS= CORNER=BC VIEW_CORNER=fast
	$(ECO14_VIEW_FLOW) RUN_LOG_NAME_STEM=8_views_shift CORNERS= CORNER=WC VIEW_CORNER=shift
	sed -i '/generated-by: /d' $(ECO14_VIEWS)/lens_warper.lef $(ECO14_VIEWS)/lens_warper_slow.lib $(ECO14_VIEWS)/lens_warper_fast.lib
	sed -i '1i # $(VIEW_HEADER)' $(ECO14_VIEWS)/lens_warper.lef
	sed -i '1i /* $(VIEW_HEADER) */' $(ECO14_VIEWS)/lens_warper_slow.lib $(ECO14_VIEWS)/lens_warper_fast.lib
	cp $(ECO14_RESULTS)/6_final.gds $(ECO14_VIEWS)/lens_warper.gds

# Committed copies of the release 1.4 views, which sign-off compares with the built ones
eco14-commit-views: eco14-views
	mkdir -p views/eco14
	cp $(ECO14_VIEWS)/lens_warper.lef $(ECO14_VIEWS)/lens_warper_slow.lib $(ECO14_VIEWS)/lens_warper_fast.lib views/eco14/

# Pictures with the used spares and the patch's wires marked
eco14-picture: eco14-layout
	$(PYTHON_EXE) eco/layer_diff.py $(ECO_LAYOUT)/lens_warper.def $(ECO14_LAYOUT)/lens_warper.def \
	  --held $(HELD_LAYERS) --gained $(ECO14_DIR)/patch_wires.txt > /dev/null
	test -s $(ECO14_DIR)/patch_wires.txt
	PATCH_CELLS=$(ECO14_DIR)/patch/used_spares.txt USED_SPARES=$(ECO14_DIR)/patch/used_spares.txt \
	  PATCH_WIRES=$(ECO14_DIR)/patch_wires.txt $(MAKE) --no-print-directory picture -o vtswap LAYOUT_DIR=$(ECO14_LAYOUT)

# Layout measures: SLVT share, utilization, register copies, hold cells, placed cells
eco14-checks: eco14-layout
	$(MAKE) --no-print-directory -C $(BASE_DIR)/src BUILD=$(BASE_DIR)/build NUM_CORES=$(NUM_CORES) early-def
	python3 scripts/slvt_share.py $(ECO14_LAYOUT)/lens_warper.def 25
	python3 scripts/utilization.py $(ECO14_LAYOUT)/lens_warper.def $(BASE_DIR)/build/lens_warper_placed.def $(LAYOUT_LEFS)
	python3 scripts/clone_fanout.py $(ECO14_LAYOUT)/lens_warper.def
	python3 scripts/hold_buffers.py $(ECO14_LAYOUT)/lens_warper.def
	python3 scripts/placed_cells.py $(ECO14_LAYOUT)/lens_warper.def $(ECO14_SYNTH)/lens_warper.v

# Every register, macro input and output of the new synthesis against the final netlist, with
# half the patterns in the register map, and the same against the unpatched start, which must fail
eco14-verify: eco14-layout
	$(PYTHON_EXE) eco/spare_patch.py --verify $(ECO14_LAYOUT)/lens_warper.v --new $(ECO14_SYNTH)/lens_warper.v \
	  --lef $(ECO_LEFS) --lib $(SLOW_LIBS)
	! $(PYTHON_EXE) eco/spare_patch.py --verify $(ECO_LAYOUT)/lens_warper.v --new $(ECO14_SYNTH)/lens_warper.v \
	  --lef $(ECO_LEFS) --lib $(SLOW_LIBS) > $(ECO14_DIR)/verify_start.log
	grep -E "^verify" $(ECO14_DIR)/verify_start.log

# The layer comparison with M2 taken as held: it must fail there
eco14-layers-probe: eco14-layout
	! $(PYTHON_EXE) eco/layer_diff.py $(ECO_LAYOUT)/lens_warper.def $(ECO14_LAYOUT)/lens_warper.def \
	  --held M2 $(HELD_LAYERS) > $(ECO14_DIR)/layers_probe.log
	grep -x "FAIL held layers changed: M2" $(ECO14_DIR)/layers_probe.log

# Reach of the spares that are left, and the same with a limit that it must fail
SPARE14_REACH_UM = 71
spare-grid14: eco14-layout
	$(PYTHON_EXE) eco/spare_grid.py $(ECO14_LAYOUT)/lens_warper.def $(SPARE14_REACH_UM) $(ECO14_DIR)/patch/used_spares.txt
	! $(PYTHON_EXE) eco/spare_grid.py $(ECO14_LAYOUT)/lens_warper.def 5 $(ECO14_DIR)/patch/used_spares.txt \
	  > $(ECO14_DIR)/spare_grid_probe.log
	grep -m1 FAIL $(ECO14_DIR)/spare_grid_probe.log

# Worst setup and hold paths through the used spares, on the gate's parasitics
patch-paths14: eco14-gate
	LIB_FILES="$(SLOW_LIBS)" NETLIST=$(ECO14_LAYOUT)/lens_warper.v SPEF_FILE=$(ECO14_DIR)/gate/lens_warper.spef \
	  SDC_FILE=$(FUNC_SDC) CELLS_FILE=$(ECO14_DIR)/patch/used_spares.txt $(STA) scripts/patch_paths.tcl \
	  > $(ECO14_DIR)/patch_paths.txt
	grep -E "^(Patch cells|FAIL)" $(ECO14_DIR)/patch_paths.txt

# Equivalence of the new synthesis with the patched RTL
eco14-equivalence: eco14-synth
	$(EQUIVALENCE) $(ECO14_DIR)/equivalence $(ECO14_SYNTH)/lens_warper.v $(ECO14_SYNTH)/stages $(NUM_CORES) \
	  $$(ls $(ECO14_SRC)/rtl/*.v | sort)

# Stage table of the release layout: its stage slacks (make stage-slack on the release 1.4
# views), with the flow figures of the release 1.2 flow that built the start
.PHONY: stage-table14
stage-table14:
	python3 scripts/stage_table.py --stages $(BUILD_DIR)/stages.csv --flow $(BASE_DIR)/build/flow \
	  --synth $(BASE_DIR)/build/synth --schedule doc/newton_schedule.rst --run $(RUN_NAME) \
	  --commit $(LAYOUT_COMMIT) -o $(STAGE_PAGE)
