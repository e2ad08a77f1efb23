# ============================================================================
# units.mk
# Unit testbenches of the cache banks and fetch edges
# ============================================================================

# ----------------------------------------------------------------------------
# Source cache banks
# ----------------------------------------------------------------------------

# Every word of both sets written and read back, one set filled while the other
# is read, and each pixel checked in the macro that must hold it. The two-macro
# bank of release 1.6 is built with LW_CACHE_M128, the one-macro bank without.
# $(call cache_bank_run,DEFINES,CACHE_RAM_FILE)
CACHE_BANK_MODELS = tests/models/fakeram_256x128.v tests/models/fakeram7_256x256.v
cache_bank_run    = $(SIMULATE) $(1) rtl/source_cache.v $(2) $(CACHE_BANK_MODELS) tests/unit/cache_bank_tb.v \
                    --top cache_bank_tb --seed 1

.PHONY: cache-bank cache-bank-one-macro cache-bank-probe cache-bank-probe-write
cache-bank:
	mkdir -p $(SIM_DIR)
	$(call cache_bank_run,+define+LW_CACHE_M128,rtl/cache_ram.v) 2>&1 | tee $(SIM_DIR)/cache_bank.log
	grep -q "^FIGURE cache_bank_build two_macro" $(SIM_DIR)/cache_bank.log
	grep -q "^0 failed" $(SIM_DIR)/cache_bank.log

cache-bank-one-macro:
	mkdir -p $(SIM_DIR)
	$(call cache_bank_run,,rtl/cache_ram.v) 2>&1 | tee $(SIM_DIR)/cache_bank_one_macro.log
	grep -q "^FIGURE cache_bank_build one_macro" $(SIM_DIR)/cache_bank_one_macro.log
	grep -q "^0 failed" $(SIM_DIR)/cache_bank_one_macro.log

# Pixels 3 and 4 traded between the halves on both the write and the read side.
# The copy reads back correctly, so only the check of the macro contents can fail it.
CACHE_SWAP_WRITE = -e 's/(wdata\[127:0\])/({wdata[159:128], wdata[95:0]})/' \
                   -e 's/(wdata\[255:128\])/({wdata[255:160], wdata[127:96]})/'
CACHE_SWAP_READ  = -e 's/(rdata\[127:0\])/({rdata[159:128], rdata[95:0]})/' \
                   -e 's/(rdata\[255:128\])/({rdata[255:160], rdata[127:96]})/'

cache-bank-probe:
	mkdir -p $(SIM_DIR)/probe
	sed $(CACHE_SWAP_WRITE) $(CACHE_SWAP_READ) rtl/cache_ram.v > $(SIM_DIR)/probe/cache_ram.v
	[ "$$(diff rtl/cache_ram.v $(SIM_DIR)/probe/cache_ram.v | grep -c '^>')" = 4 ]
	$(call cache_bank_run,+define+LW_CACHE_M128,$(SIM_DIR)/probe/cache_ram.v) > $(SIM_DIR)/cache_bank_probe.log 2>&1 || true
	grep -m 4 "^FAIL" $(SIM_DIR)/cache_bank_probe.log
	grep -E "^[1-9][0-9]* failed" $(SIM_DIR)/cache_bank_probe.log
	grep -q "^FAIL set . bank . word [0-9]*: u_sram_lo holds .* at pixel 3" $(SIM_DIR)/cache_bank_probe.log
	! grep -q "^FAIL read of" $(SIM_DIR)/cache_bank_probe.log

# The same trade on the write side alone, which the read back catches as well
cache-bank-probe-write:
	mkdir -p $(SIM_DIR)/probe
	sed $(CACHE_SWAP_WRITE) rtl/cache_ram.v > $(SIM_DIR)/probe/cache_ram_write.v
	[ "$$(diff rtl/cache_ram.v $(SIM_DIR)/probe/cache_ram_write.v | grep -c '^>')" = 2 ]
	$(call cache_bank_run,+define+LW_CACHE_M128,$(SIM_DIR)/probe/cache_ram_write.v) > $(SIM_DIR)/cache_bank_probe_write.log 2>&1 || true
	grep -m 4 "^FAIL" $(SIM_DIR)/cache_bank_probe_write.log
	grep -E "^[1-9][0-9]* failed" $(SIM_DIR)/cache_bank_probe_write.log
	grep -q "^FAIL read of set . bank . word [0-9]* pixel [34]:" $(SIM_DIR)/cache_bank_probe_write.log
	grep -q "^FAIL set . bank . word [0-9]*: u_sram_lo holds .* at pixel 3" $(SIM_DIR)/cache_bank_probe_write.log

# ----------------------------------------------------------------------------
# Fetch windows off the frame
# ----------------------------------------------------------------------------

# Boxes above, below, left and right of the frame, across each edge and corner,
# and clipped, against the model's window and clamp rules
FETCH_EDGES_FILES  = rtl/clock_gate.v tests/models/ICGx2_ASAP7_75t_L.v tests/unit/fetch_edges_tb.v
FETCH_EDGES_CASES  = $(SIM_DIR)/fetch_edges.txt

.PHONY: fetch-edges fetch-edges-probe
fetch-edges:
	mkdir -p $(SIM_DIR)
	python3 tests/unit/fetch_edges_vectors.py $(FETCH_EDGES_CASES)
	$(SIMULATE) rtl/fetch_engine.v $(FETCH_EDGES_FILES) --top fetch_edges_tb --seed 1 \
	  +vectors=$(FETCH_EDGES_CASES) 2>&1 | tee $(SIM_DIR)/fetch_edges.log
	grep -q "^0 failed" $(SIM_DIR)/fetch_edges.log

# A copy whose clamp of a window below the frame takes row H instead of H - 1
fetch-edges-probe:
	mkdir -p $(SIM_DIR)/probe
	python3 tests/unit/fetch_edges_vectors.py $(FETCH_EDGES_CASES)
	sed "s/multiply_bits <= height_last;/multiply_bits <= src_height;/" rtl/fetch_engine.v > $(SIM_DIR)/probe/fetch_engine.v
	! cmp -s rtl/fetch_engine.v $(SIM_DIR)/probe/fetch_engine.v
	$(SIMULATE) $(SIM_DIR)/probe/fetch_engine.v $(FETCH_EDGES_FILES) --top fetch_edges_tb --seed 1 \
	  +vectors=$(FETCH_EDGES_CASES) > $(SIM_DIR)/fetch_edges_probe.log 2>&1 || true
	grep -m 4 "^FAIL" $(SIM_DIR)/fetch_edges_probe.log
	grep -E "^[1-9][0-9]* failed" $(SIM_DIR)/fetch_edges_probe.log
	grep -q "^FAIL vga_below_first: request of window row 0" $(SIM_DIR)/fetch_edges_probe.log
