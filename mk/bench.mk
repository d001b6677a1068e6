# ============================================================================
# bench.mk  Bench vectors, top testbench runs and four-state check
# ============================================================================

BENCH_DIR      := $(BUILD)/bench
BENCH_CASES    := tests/cases
BENCH_MODEL    := model/vct_model.py
BENCH_RUNS     := workload resets_alone resets_min_length reset_in_transfer phase_sweep \
                  seq_boundary_late_token core_reset_mid_sequence ring_reset_mid_packet \
                  register_writes_mid_sequence token_recovery core_reset_pulse_test_mode \
                  exchange_timeout_seen
BENCH_TOP      := vct_tb
BENCH_TB       := tb/vct_tb_reporter.v tb/vct_tb_writeback.v tb/vct_tb_ring.v tb/vct_tb_host.v tb/vct_tb.v
BENCH_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PERIOD   := 7.0765
BENCH_TIMEOUT  := 120

# resets_min_length starts from random flop and memory contents
BENCH_RANDOM_START := +verilator+rand+reset+2 +verilator+seed+7

# ----------------------------------------------------------------------------
# Kit models: SRAMs in their functional form and the standard cells
# ----------------------------------------------------------------------------

KIT_SRAM_V     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELL_V     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_MODELS     := $(KIT_SRAM_V)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(KIT_SRAM_V)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT_SRAM_V)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  $(KIT_SRAM_V)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(KIT_CELL_V)/sg13g2_stdcell.v \
                  $(KIT_CELL_V)/sg13g2_udp.v

.PHONY: bench bench-vectors bench-build xcheck

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

bench-vectors:
	$(PYTHON) $(BENCH_MODEL) --out $(BENCH_CASES)

# ----------------------------------------------------------------------------
# Verilator build and runs
# ----------------------------------------------------------------------------

bench-build: $(BENCH_DIR)/obj/$(BENCH_TOP)

$(BENCH_DIR)/obj/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_TB) design.json
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	    -j $(JOBS) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) --top-module $(BENCH_TOP) \
	    $(KIT_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	    || (tail -n 40 $(BENCH_DIR)/build.log; exit 1)

# Every run goes from the project root, as sign-off runs it. A run passes
# when its last line is BENCH PASS.
bench: bench-vectors bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  extra=""; \
	  if [ $$run = resets_min_length ]; then extra="$(BENCH_RANDOM_START)"; fi; \
	  start=$$(date +%s%N); \
	  timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/obj/$(BENCH_TOP) +test=$$run $$extra \
	      +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  figures=$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' '); \
	  printf '%-30s %7d ms  %-12s %s\n' $$run $$milliseconds "$$last" "$$figures"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then failed=1; fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Four-state check with Icarus
# ----------------------------------------------------------------------------

XCHECK_ARGS    :=

xcheck: $(BENCH_RTL) tb/vct_xcheck_tb.v
	mkdir -p $(BENCH_DIR)
	iverilog -g2012 -DFUNCTIONAL -s vct_xcheck_tb -o $(BENCH_DIR)/xcheck.vvp \
	    $(KIT_MODELS) $(BENCH_RTL) tb/vct_xcheck_tb.v > $(BENCH_DIR)/xcheck_build.log 2>&1 \
	    || (tail -n 40 $(BENCH_DIR)/xcheck_build.log; exit 1)
	vvp -n $(BENCH_DIR)/xcheck.vvp $(XCHECK_ARGS) > $(BENCH_DIR)/xcheck.log 2>&1
	@grep -v '\$$finish' $(BENCH_DIR)/xcheck.log | tail -n 25
	@grep -q '^XCHECK PASS' $(BENCH_DIR)/xcheck.log && ! grep -q 'XCHECK FAIL' $(BENCH_DIR)/xcheck.log
