# ============================================================================
# formal.mk  Proof of the STATUS bit 14 rule
# ============================================================================

FORMAL_DIR     := $(BUILD)/formal
FORMAL_CPUS    ?= 14
FORMAL_TIMEOUT ?= 600
FORMAL_RUN      = cd formal && timeout $(FORMAL_TIMEOUT) taskset -c $(FORMAL_CPUS) sby -f --sequential \
                  --prefix $(CURDIR)/$(FORMAL_DIR)/status_seen status_seen.sby

.PHONY: formal formal-selftest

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

formal-selftest:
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
