# ============================================================================
# review.mk
# Checks of the two-macro cache banks against faults
# ============================================================================

# ----------------------------------------------------------------------------
# One half broken, bank testbench
# ----------------------------------------------------------------------------

# Each copy of cache_ram.v breaks u_sram_hi alone. The bank testbench must fail,
# with failures in pixels 4 to 7 and none in pixels 0 to 3.
# $(call half_fault_run,NAME,SED_ARGUMENTS)
HALF_FAULT_DIR = $(SIM_DIR)/half_fault
define half_fault_run
	mkdir -p $(HALF_FAULT_DIR)
	sed $(2) rtl/cache_ram.v > $(HALF_FAULT_DIR)/$(1).v
	! cmp -s rtl/cache_ram.v $(HALF_FAULT_DIR)/$(1).v
	$(call cache_bank_run,+define+LW_CACHE_M128,$(HALF_FAULT_DIR)/$(1).v) > $(HALF_FAULT_DIR)/$(1).log 2>&1 || true
	grep -m 4 "^FAIL" $(HALF_FAULT_DIR)/$(1).log
	grep -E "^[1-9][0-9]* failed" $(HALF_FAULT_DIR)/$(1).log
	! grep -q "^FAIL read of set . bank . word [0-9]* pixel [0-3]:" $(HALF_FAULT_DIR)/$(1).log
	! grep -q "u_sram_lo holds" $(HALF_FAULT_DIR)/$(1).log
endef

HALF_HI       = /u_sram_hi (/,/);/
HALF_READ     = "^FAIL read of set . bank . word [0-9]* pixel [4-7]:"
HALF_CONTENTS = "^FAIL set . bank . word [0-9]*: u_sram_hi holds"

.PHONY: half-write-probe half-enable-probe half-stuck-probe half-address-probe half-late-probe
half-write-probe:
	$(call half_fault_run,write,"$(HALF_HI)s/(write)/(1'b0)/")
	grep -q $(HALF_READ) $(HALF_FAULT_DIR)/write.log

half-enable-probe:
	$(call half_fault_run,enable,"$(HALF_HI)s/(enable)/(write)/")
	grep -q $(HALF_READ) $(HALF_FAULT_DIR)/enable.log

half-stuck-probe:
	$(call half_fault_run,stuck,"$(HALF_HI)s/(addr)/({1'b0, addr[6:0]})/")
	grep -q $(HALF_READ) $(HALF_FAULT_DIR)/stuck.log
	grep -q $(HALF_CONTENTS) $(HALF_FAULT_DIR)/stuck.log

# One address bit inverted on one half reads back correctly, so only the
# check of the macro contents can fail it.
half-address-probe:
	$(call half_fault_run,address,"$(HALF_HI)s/(addr)/({addr[7:1], ~addr[0]})/")
	grep -q $(HALF_CONTENTS) $(HALF_FAULT_DIR)/address.log
	! grep -q "^FAIL read of" $(HALF_FAULT_DIR)/address.log

HALF_LATE = -e "$(HALF_HI)s/(rdata\[255:128\])/(late_data)/" \
            -e '/u_sram_hi (/i\  wire [127:0] late_data;\n  reg  [127:0] late_q;\n\n  always @(posedge clk)\n    late_q <= late_data;\n\n  assign rdata[255:128] = late_q;\n'

half-late-probe:
	$(call half_fault_run,late,$(HALF_LATE))
	grep -q $(HALF_READ) $(HALF_FAULT_DIR)/late.log

.PHONY: half-probes
half-probes: half-write-probe half-enable-probe half-stuck-probe half-address-probe half-late-probe

# ----------------------------------------------------------------------------
# Memory set of the synthesized netlist
# ----------------------------------------------------------------------------

# The synthesized netlist holds sixteen 256x128 cache halves and no 256x256,
# and is proved equal to the RTL with the define
REVIEW_EQUIV_DIR = $(BUILD_DIR)/review_equivalence

.PHONY: cache-netlist cache-netlist-probe
cache-netlist: synth
	[ "$$(grep -cE '^ *fakeram_256x128 .*u_cache_[ab][0-3]\.u_sram_(lo|hi)' $(SYNTH_DIR)/lens_warper.v)" = 16 ]
	! grep -q "^ *fakeram7_256x256 " $(SYNTH_DIR)/lens_warper.v
	mkdir -p $(REVIEW_EQUIV_DIR)
	$(EQUIVALENCE) $(REVIEW_EQUIV_DIR)/good $(SYNTH_DIR)/lens_warper.v $(SYNTH_DIR)/stages $(NUM_CORES) $(RTL_FILES) \
	  > $(REVIEW_EQUIV_DIR)/good.log 2>&1 || { tail -20 $(REVIEW_EQUIV_DIR)/good.log; exit 1; }

# The same netlist against RTL whose high half takes one address bit inverted,
# which reads back correctly in simulation. Exit 1 is a difference, and exit 2
# (no answer) must not pass.
cache-netlist-probe: synth
	mkdir -p $(REVIEW_EQUIV_DIR)/rtl
	sed "$(HALF_HI)s/(addr)/({addr[7:1], ~addr[0]})/" rtl/cache_ram.v > $(REVIEW_EQUIV_DIR)/rtl/cache_ram.v
	! cmp -s rtl/cache_ram.v $(REVIEW_EQUIV_DIR)/rtl/cache_ram.v
	status=0; \
	$(EQUIVALENCE) $(REVIEW_EQUIV_DIR)/broken $(SYNTH_DIR)/lens_warper.v $(SYNTH_DIR)/stages $(NUM_CORES) \
	  $(filter-out rtl/cache_ram.v,$(RTL_FILES)) $(REVIEW_EQUIV_DIR)/rtl/cache_ram.v > $(REVIEW_EQUIV_DIR)/broken.log 2>&1 \
	  || status=$$?; \
	echo "equivalence exit $$status"; \
	[ $$status = 1 ]
	grep -q "u_cache_a0\.u_sram_hi\.addr_in\[0\]" $(REVIEW_EQUIV_DIR)/broken.log

# ----------------------------------------------------------------------------
# Block testbench on the two-macro banks
# ----------------------------------------------------------------------------

# The chroma run reads windows that straddle both halves of a word, so a copy
# that trades the halves' read data must fail it.
# $(call bench_two_macro_run,CACHE_RAM_FILE,LOG)
BENCH_TWO_MACRO_DIR = $(SIM_DIR)/bench_two_macro
bench_two_macro_run = $(SIMULATE) +define+LW_CACHE_M128 $(filter-out rtl/cache_ram.v,$(RTL_FILES)) $(1) \
                      tests/models/*.v tb/lens_warper_tb.sv --top lens_warper_tb --seed 1 +test=chroma > $(2) 2>&1

.PHONY: bench-two-macro bench-two-macro-probe
bench-two-macro:
	mkdir -p $(BENCH_TWO_MACRO_DIR)
	$(call bench_two_macro_run,rtl/cache_ram.v,$(BENCH_TWO_MACRO_DIR)/chroma.log) || { tail -20 $(BENCH_TWO_MACRO_DIR)/chroma.log; exit 1; }
	grep "^bench chroma:" $(BENCH_TWO_MACRO_DIR)/chroma.log
	grep -q "^BENCH PASS" $(BENCH_TWO_MACRO_DIR)/chroma.log

HALF_TRADE = -e "/u_sram_lo (/,/);/s/(rdata\[127:0\])/(rdata[255:128])/" \
             -e "$(HALF_HI)s/(rdata\[255:128\])/(rdata[127:0])/"

bench-two-macro-probe:
	mkdir -p $(BENCH_TWO_MACRO_DIR)
	sed $(HALF_TRADE) rtl/cache_ram.v > $(BENCH_TWO_MACRO_DIR)/cache_ram.v
	[ "$$(diff rtl/cache_ram.v $(BENCH_TWO_MACRO_DIR)/cache_ram.v | grep -c '^>')" = 2 ]
	$(call bench_two_macro_run,$(BENCH_TWO_MACRO_DIR)/cache_ram.v,$(BENCH_TWO_MACRO_DIR)/chroma_probe.log) || true
	grep "^bench chroma:" $(BENCH_TWO_MACRO_DIR)/chroma_probe.log
	grep -qE "^bench chroma: [0-9]+ beats compared, [1-9][0-9]* failures" $(BENCH_TWO_MACRO_DIR)/chroma_probe.log
	grep -q "^BENCH FAIL" $(BENCH_TWO_MACRO_DIR)/chroma_probe.log
