# ============================================================================
# formal.mk  Proof of vct_regs gated banks and STATUS bit 14
# ============================================================================

FORMAL_DIR     := $(BUILD)/formal
FORMAL_CPUS    ?= 14
FORMAL_TIMEOUT ?= 600
FORMAL_RUN      = cd formal && timeout $(FORMAL_TIMEOUT) taskset -c $(FORMAL_CPUS) sby -f --sequential \
                  --prefix $(abspath $(FORMAL_DIR))/status_seen status_seen.sby

.PHONY: formal formal-selftest formal-selftest-clock

# ----------------------------------------------------------------------------
# Proof and reachability on rtl/
# ----------------------------------------------------------------------------

# sby exits 0 on PASS alone, so a time-out, crash or undecided induction fails.
# It runs in formal/, where the source paths of the .sby file start.
formal:
	mkdir -p $(FORMAL_DIR)
	($(FORMAL_RUN) prove cover) > $(FORMAL_DIR)/formal.log 2>&1; status=$$?; \
	grep 'summary: \|DONE' $(FORMAL_DIR)/formal.log; \
	test $$status -eq 0 || { echo "FORMAL FAIL sby exit $$status, see $(FORMAL_DIR)/formal.log"; exit 1; }
	grep -q '^PASS' $(FORMAL_DIR)/status_seen_prove/status
	grep -q '^PASS' $(FORMAL_DIR)/status_seen_cover/status
	grep -q 'successful proof by k-induction' $(FORMAL_DIR)/formal.log
	@echo "FORMAL PASS status_seen: k-induction proof and every cover reached"

# ----------------------------------------------------------------------------
# Hand change that must fail the proof
# ----------------------------------------------------------------------------

# The copy lets a clear beat a timeout of the same cycle. The proof must fail
# in its base case on next_state, which gives a reachable counterexample.
FORMAL_LINE_RTL    := exchange_timeout_seen <= exchange_timeout | (exchange_timeout_seen & ~clear_status);
FORMAL_LINE_CHANGE := exchange_timeout_seen <= (exchange_timeout | exchange_timeout_seen) \& ~clear_status;
FORMAL_SELFTEST    := $(FORMAL_DIR)/selftest

formal-selftest: formal-selftest-clock
	mkdir -p $(FORMAL_SELFTEST)
	sed 's/$(FORMAL_LINE_RTL)/$(FORMAL_LINE_CHANGE)/' rtl/vct_regs.v > $(FORMAL_SELFTEST)/vct_regs.v
	test "$$(diff rtl/vct_regs.v $(FORMAL_SELFTEST)/vct_regs.v | grep -c '^[<>]')" -eq 2 \
	    || { echo "FORMAL SELFTEST FAIL hand change not applied"; exit 1; }
	($(FORMAL_RUN) selftest) > $(FORMAL_DIR)/selftest.log 2>&1; status=$$?; \
	grep 'BMC failed\|Assert failed\|failed assertion\|DONE' $(FORMAL_DIR)/selftest.log; \
	test $$status -eq 2 || { echo "FORMAL SELFTEST FAIL sby exit $$status, expected 2 (FAIL)"; exit 1; }
	grep -q '^FAIL' $(FORMAL_DIR)/status_seen_selftest/status
	grep -q 'counterexample trace \[basecase\]' $(FORMAL_DIR)/selftest.log
	grep -q 'failed assertion status_seen.next_state at .* step [0-9]' $(FORMAL_DIR)/selftest.log
	@echo "FORMAL SELFTEST PASS the hand change fails next_state at step" \
	    "$$(sed -n 's/.*failed assertion status_seen.next_state at .* step \([0-9]*\).*/\1/p' $(FORMAL_DIR)/selftest.log)," \
	    "trace $(FORMAL_DIR)/status_seen_selftest/engine_0/trace.vcd"

# ----------------------------------------------------------------------------
# Clock gate on the wrong edge that must fail the proof
# ----------------------------------------------------------------------------

# The copy clocks u_timeout_clock_gate from the inverted core_clk, so
# exchange_timeout_limit loads at the falling edge. The testbench misses this,
# and the proof must fail on the bank of the timeout limit.
FORMAL_INVERTED := $(FORMAL_DIR)/inverted

formal-selftest-clock:
	mkdir -p $(FORMAL_INVERTED)
	sed '/u_timeout_clock_gate (/,/);/s/(core_clk)/(~core_clk)/' rtl/vct_regs.v > $(FORMAL_INVERTED)/vct_regs.v
	test "$$(diff rtl/vct_regs.v $(FORMAL_INVERTED)/vct_regs.v | grep -c '^> *\.clk *(~core_clk),$$')" -eq 1 \
	    -a "$$(diff rtl/vct_regs.v $(FORMAL_INVERTED)/vct_regs.v | grep -c '^[<>]')" -eq 2 \
	    || { echo "FORMAL SELFTEST FAIL inverted clock not applied"; exit 1; }
	($(FORMAL_RUN) inverted) > $(FORMAL_DIR)/inverted.log 2>&1; status=$$?; \
	grep 'BMC failed\|Assert failed\|failed assertion\|DONE' $(FORMAL_DIR)/inverted.log; \
	test $$status -eq 2 || { echo "FORMAL SELFTEST FAIL sby exit $$status, expected 2 (FAIL)"; exit 1; }
	grep -q '^FAIL' $(FORMAL_DIR)/status_seen_inverted/status
	grep -q 'counterexample trace \[basecase\]' $(FORMAL_DIR)/inverted.log
	grep -q 'failed assertion status_seen.timeout_limit_[a-z_]* at .* step [0-9]' $(FORMAL_DIR)/inverted.log
	@echo "FORMAL SELFTEST PASS the inverted gate clock fails" \
	    "$$(sed -n 's/.*failed assertion status_seen\.\(timeout_limit_[a-z_]*\) at .* step \([0-9]*\).*/\1 at step \2/p' $(FORMAL_DIR)/inverted.log | head -1)," \
	    "trace $(FORMAL_DIR)/status_seen_inverted/engine_0/trace.vcd"
