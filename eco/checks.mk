# ============================================================================
# checks.mk
# Timing gate, hold optimism and their probes
# ============================================================================

# Included by the Makefile, whose variables it reads. The inputs default to the published
# layout and the sign-off output, and can be pointed at another stage's files.
GATE_NETLIST        ?= $(LAYOUT_DIR)/lens_warper.v
GATE_DEF            ?= $(LAYOUT_DIR)/lens_warper.def
GATE_DB             ?= $(LAYOUT_DIR)/lens_warper.odb
GATE_SIGNOFF        ?= $(SIGNOFF_OUT)
GATE_VIEWS_SLOW_LOG ?= $(BUILD_DIR)/views_check_slow.log
GATE_VIEWS_FAST_LOG ?= $(BUILD_DIR)/views_check_fast.log
GATE_WORK           ?= $(BUILD_DIR)/checks
GATE_SPEF           ?= $(GATE_WORK)/lens_warper.spef
GATE_SPEF_PROGRAM   ?= OpenROAD
GATE_THREADS        ?= 4

GATE_LIBS_SS = $(SLOW_LIBS)
GATE_LIBS_TT = $(TYPICAL_LIBS)
GATE_LIBS_FF = $(FAST_LIBS)
RCX_RULES   ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Bars and drift
# ----------------------------------------------------------------------------
# Setup at SS in func holds the release bar, every other setup 0, and hold the bar of plan
# section 9.4 at every corner and mode.
GATE_SETUP_BAR_PS       ?= 20.0
GATE_OTHER_SETUP_BAR_PS ?= 0.0
GATE_HOLD_BAR_PS        ?= 1.0

# Sign-off's slack less the gate's at each endpoint of release 1.2, on the SPEF below, rounded
# toward the gate. Register paths read the same at every corner and mode, port paths up to
# 0.49 ps apart either way.
GATE_SETUP_DRIFT_PS ?= 0.0
GATE_HOLD_DRIFT_PS  ?= 0.0
GATE_PORT_DRIFT_PS  ?= -0.5

# ----------------------------------------------------------------------------
# Parasitics as sign-off extracts them
# ----------------------------------------------------------------------------
# OpenROAD from the DEF, with sign-off's cut resistances (ohm), which the kit's technology LEF
# lacks. On release 1.2 this SPEF equals sign-off's byte for byte, but for its date.
GATE_CUT_OHMS = V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
GATE_LEFS     = $(LEF_DIR)/asap7_tech_1x_201209.lef $(LAYOUT_LEFS) $(LEF_DIR)/asap7sc7p5t_28_SRAM_1x_220121a.lef

define GATE_EXTRACT_TCL
foreach lef {$(GATE_LEFS)} {
  read_lef $$lef
}
read_def $(GATE_DEF)
foreach {layer ohms} {$(GATE_CUT_OHMS)} {
  [[ord::get_db_tech] findLayer $$layer] setResistance $$ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $(RCX_RULES)
write_spef $(GATE_WORK)/lens_warper.spef
endef

$(GATE_WORK):
	mkdir -p $@

$(GATE_WORK)/lens_warper.spef: $(GATE_DEF) | $(GATE_WORK)
	$(file >$(GATE_WORK)/extract.tcl,$(GATE_EXTRACT_TCL))
	openroad -no_splash -exit -threads $(GATE_THREADS) $(GATE_WORK)/extract.tcl > $(GATE_WORK)/extract.log 2>&1 \
	  || { tail -5 $(GATE_WORK)/extract.log; exit 1; }
	grep -E "RCX-0045" $(GATE_WORK)/extract.log

# ----------------------------------------------------------------------------
# Timing gate
# ----------------------------------------------------------------------------
# One fresh OpenSTA session for each mode and corner; make -j2 runs two at once.
GATE_SESSIONS = $(foreach mode,func shift,$(foreach corner,SS TT FF,timing-gate-$(mode)-$(corner)))

# $(call gate_run,MODE,CORNER,SETUP_BAR,EXTRA_SDC,LOG)
gate_run = LIB_FILES="$(GATE_LIBS_$(2))" NETLIST=$(GATE_NETLIST) SPEF_FILE=$(GATE_SPEF) \
  SPEF_PROGRAM=$(GATE_SPEF_PROGRAM) SDC_FILE=constraints/$(1).sdc EXTRA_SDC=$(4) MODE=$(1) CORNER=$(2) \
  WORK_DIR=$(GATE_WORK) SETUP_BAR_PS=$(3) HOLD_BAR_PS=$(GATE_HOLD_BAR_PS) SETUP_DRIFT_PS=$(GATE_SETUP_DRIFT_PS) \
  HOLD_DRIFT_PS=$(GATE_HOLD_DRIFT_PS) PORT_DRIFT_PS=$(GATE_PORT_DRIFT_PS) \
  SLACK_TABLE=$(basename $(5)).tsv $(STA) -threads $(GATE_THREADS) scripts/timing_gate.tcl > $(5) 2>&1

gate_mode   = $(word 1,$(subst -, ,$*))
gate_corner = $(word 2,$(subst -, ,$*))
gate_bar    = $(if $(filter func-SS,$*),$(GATE_SETUP_BAR_PS),$(GATE_OTHER_SETUP_BAR_PS))

.PHONY: timing-gate timing-gate-probe $(GATE_SESSIONS)
timing-gate: $(GATE_SESSIONS)

$(GATE_SESSIONS): timing-gate-%: $(GATE_SPEF) | $(GATE_WORK)
	status=0; $(call gate_run,$(gate_mode),$(gate_corner),$(gate_bar),,$(GATE_WORK)/gate_$*.log) || status=$$?; \
	grep -E "^(Conditions|FIGURE|FAIL|PASS)" $(GATE_WORK)/gate_$*.log || true; \
	[ $$status -eq 0 ] && grep -q "^PASS $(gate_mode) $(gate_corner)$$" $(GATE_WORK)/gate_$*.log

# The gate on one real path held under the setup bar: it must fail there and nowhere else
timing-gate-probe: $(GATE_SPEF) | $(GATE_WORK)
	! $(call gate_run,func,SS,$(GATE_SETUP_BAR_PS),tests/probes/gate_setup_bar.sdc,$(GATE_WORK)/gate_probe.log)
	grep -E "^(FIGURE|FAIL)" $(GATE_WORK)/gate_probe.log
	grep -qE '^FAIL func SS setup .* at u_filter_path\.u_filter_row1\.outer_sum_q\[18\]\$$_DFF_P_/D$$' $(GATE_WORK)/gate_probe.log
	[ "$$(grep -c '^FAIL' $(GATE_WORK)/gate_probe.log)" -eq 1 ]

# ----------------------------------------------------------------------------
# Hold optimism
# ----------------------------------------------------------------------------
# The router's own hold, against sign-off's at every endpoint, ports included; with the views'
# distance it must stay inside the hold margin of plan section 9.4. The router times sign-off's
# parasitics, as the release 1.4 repairs do (HOLD_SPEF empty: its own extraction, as release
# 1.3 measured it).
HOLD_MARGIN_PS ?= 3.0
HOLD_SPEF      ?= $(GATE_SPEF)
HOLD_WINDOW_PS ?= 60
HOLD_WORK       = $(GATE_WORK)/hold
HOLD_MODES      = $(if $(wildcard $(GATE_SIGNOFF)/timing/shift),func shift,func)

hold_compare = python3 scripts/hold_compare.py --router $(HOLD_WORK) --views-slow $(GATE_VIEWS_SLOW_LOG) \
  --views-fast $(GATE_VIEWS_FAST_LOG) --window $(HOLD_WINDOW_PS) --bar $(GATE_HOLD_BAR_PS)

.PHONY: hold-router hold-optimism hold-optimism-probe
hold-router: $(HOLD_SPEF)
	rm -rf $(HOLD_WORK)
	mkdir -p $(HOLD_WORK)
	$(foreach mode,$(HOLD_MODES),$(foreach corner,SS TT FF,\
	  LIB_FILES="$(GATE_LIBS_$(corner))" DESIGN_DB=$(GATE_DB) SDC_FILE=constraints/$(mode).sdc RCX_RULES=$(RCX_RULES) \
	  SPEF_FILE=$(HOLD_SPEF) \
	  CORNER=$(corner) HOLD_TABLE=$(HOLD_WORK)/router_$(mode)_$(corner).tsv $(ROUTER) scripts/endpoint_hold.tcl \
	  > $(HOLD_WORK)/router_$(mode)_$(corner).log 2>&1 || { grep -E "FAIL|ERROR" $(HOLD_WORK)/router_$(mode)_$(corner).log; exit 1; }; \
	  grep "^FIGURE" $(HOLD_WORK)/router_$(mode)_$(corner).log;))

hold-optimism: hold-router
	$(hold_compare) --signoff $(GATE_SIGNOFF) --margin $(HOLD_MARGIN_PS) --csv $(HOLD_WORK)/optimism.csv

# A sign-off table cut short and a margin that no layout meets: the comparison must fail on both
hold-optimism-probe: hold-router
	rm -rf $(HOLD_WORK)/probe
	mkdir -p $(HOLD_WORK)/probe/timing/func/SS $(HOLD_WORK)/probe/timing/func/TT $(HOLD_WORK)/probe/timing/func/FF
	cp $(GATE_SIGNOFF)/timing/func/SS/sta.tsv $(HOLD_WORK)/probe/timing/func/SS/
	cp $(GATE_SIGNOFF)/timing/func/TT/sta.tsv $(HOLD_WORK)/probe/timing/func/TT/
	head -n 30000 $(GATE_SIGNOFF)/timing/func/FF/sta.tsv > $(HOLD_WORK)/probe/timing/func/FF/sta.tsv
	! $(hold_compare) --signoff $(HOLD_WORK)/probe --margin $(HOLD_MARGIN_PS) > $(HOLD_WORK)/probe_cut.log
	cat $(HOLD_WORK)/probe_cut.log
	grep -q "^FAIL .*func/FF/sta.tsv has no closing line" $(HOLD_WORK)/probe_cut.log
	cp $(GATE_SIGNOFF)/timing/func/FF/sta.tsv $(HOLD_WORK)/probe/timing/func/FF/
	! $(hold_compare) --signoff $(HOLD_WORK)/probe --margin 0 > $(HOLD_WORK)/probe_margin.log
	grep "^FAIL" $(HOLD_WORK)/probe_margin.log
	grep -q "^FAIL SS: .* exceed the 0.0 ps hold margin" $(HOLD_WORK)/probe_margin.log

# Every endpoint's hold in the repairs' timing at or above the margin, in both modes
.PHONY: hold-margin hold-margin-probe
hold-margin: hold-router
	python3 scripts/hold_margin.py --router $(HOLD_WORK) --margin $(HOLD_MARGIN_PS)

# A margin that no layout meets: the check must fail
hold-margin-probe: hold-router
	! python3 scripts/hold_margin.py --router $(HOLD_WORK) --margin 1000 > $(HOLD_WORK)/margin_probe.log
	grep -m1 "^FAIL" $(HOLD_WORK)/margin_probe.log

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# A DEF without cells and a DEF that is not there: the share must fail on both
.PHONY: slvt-share-probe
slvt-share-probe:
	mkdir -p $(GATE_WORK)
	! python3 scripts/slvt_share.py tests/probes/no_cells.def 25 > $(GATE_WORK)/slvt_probe_empty.log
	cat $(GATE_WORK)/slvt_probe_empty.log
	grep -q "^FAIL no placed cell" $(GATE_WORK)/slvt_probe_empty.log
	! python3 scripts/slvt_share.py $(GATE_WORK)/no_such.def 25 > $(GATE_WORK)/slvt_probe_missing.log
	cat $(GATE_WORK)/slvt_probe_missing.log
	grep -q "^FAIL cannot read" $(GATE_WORK)/slvt_probe_missing.log

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# The limits of the SDC and Liberty at SS in both modes, on the gate's parasitics
.PHONY: slew-check
slew-check: $(GATE_SPEF) | $(GATE_WORK)
	$(foreach mode,func shift,LIB_FILES="$(GATE_LIBS_SS)" NETLIST=$(GATE_NETLIST) SPEF_FILE=$(GATE_SPEF) \
	  SDC_FILE=constraints/$(mode).sdc $(STA) scripts/slew_check.tcl > $(GATE_WORK)/slew_$(mode).log 2>&1 \
	  || { tail -5 $(GATE_WORK)/slew_$(mode).log; exit 1; }; \
	  grep -q "^Limits checked" $(GATE_WORK)/slew_$(mode).log || { echo "FAIL slew check of $(mode) did not finish"; exit 1; }; \
	  ! grep -B3 "VIOLATED" $(GATE_WORK)/slew_$(mode).log || { echo "FAIL $(mode): pins over their limits"; exit 1; }; \
	  echo "slew and capacitance in $(mode) at SS: no pin over its limit";)
