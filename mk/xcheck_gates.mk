# ============================================================================
# xcheck_gates.mk  Four-state check of every clock gate
# ============================================================================

XGATES_TB       := verif/vct_xcheck_gates_tb.v
XGATES_VVP      := $(BENCH_DIR)/xcheck_gates.vvp
XGATES_LOG      := $(BENCH_DIR)/xcheck_gates.log
XGATES_TIMEOUT  := 300

# Gate instances as Icarus elaborated them, one scope line each. The RTL
# text alone would miss the copies made by generate loops.
XGATES_COUNT     = $$(grep -c '^S_[^ ]* \.scope module, "[^"]*" "vct_clock_gate" ' $(XGATES_VVP))

# Planted faults of the self-test
XGATES_PLANT_X  := u_regs.u_step_clock_gate
XGATES_SKIP     := source2
XGATES_SKIPPED  := u_merge.source_entry[2].u_clock_gate

.PHONY: xcheck-gates xcheck-gates-selftest

$(XGATES_VVP): $(BENCH_RTL) $(XGATES_TB)
	mkdir -p $(BENCH_DIR)
	iverilog -g2012 -DFUNCTIONAL -s vct_xcheck_gates_tb -o $(XGATES_VVP) \
	    $(KIT_MODELS) $(BENCH_RTL) $(XGATES_TB) > $(BENCH_DIR)/xcheck_gates_build.log 2>&1 \
	    || (tail -n 40 $(BENCH_DIR)/xcheck_gates_build.log; exit 1)

# ----------------------------------------------------------------------------
# Check on the design
# ----------------------------------------------------------------------------

xcheck-gates: $(XGATES_VVP)
	timeout $(XGATES_TIMEOUT) vvp -n $(XGATES_VVP) +gate_instances=$(XGATES_COUNT) > $(XGATES_LOG) 2>&1; \
	grep -v '\$$finish' $(XGATES_LOG) | tail -n 160; \
	grep -q '^XCHECK GATES PASS' $(XGATES_LOG) && ! grep -q 'XCHECK GATES FAIL' $(XGATES_LOG)

# ----------------------------------------------------------------------------
# Self-test with planted faults
# ----------------------------------------------------------------------------

xcheck-gates-selftest: $(XGATES_VVP)
	@failed=0; \
	count=$(XGATES_COUNT); \
	timeout $(XGATES_TIMEOUT) vvp -n $(XGATES_VVP) +gate_instances=$$count \
	    +plant_x=$(XGATES_PLANT_X) > $(BENCH_DIR)/xcheck_gates_plant_x.log 2>&1; \
	timeout $(XGATES_TIMEOUT) vvp -n $(XGATES_VVP) +gate_instances=$$count \
	    +skip=$(XGATES_SKIP) > $(BENCH_DIR)/xcheck_gates_skip.log 2>&1; \
	timeout $(XGATES_TIMEOUT) vvp -n $(XGATES_VVP) +gate_instances=$$((count + 1)) \
	    > $(BENCH_DIR)/xcheck_gates_count.log 2>&1; \
	for run in plant_x skip count; do \
	  log=$(BENCH_DIR)/xcheck_gates_$$run.log; \
	  case $$run in \
	    plant_x) gate='$(XGATES_PLANT_X)'; flag='UNKNOWN' ;; \
	    skip)    gate='$(XGATES_SKIPPED)'; flag='NEVER OPENED' ;; \
	    count)   gate=''; flag='' ;; \
	  esac; \
	  caught=1; \
	  grep -q '^XCHECK GATES FAIL' $$log || caught=0; \
	  ! grep -q '^XCHECK GATES PASS' $$log || caught=0; \
	  if [ -n "$$gate" ]; then \
	    grep -F "GATE $$gate " $$log | grep -q "$$flag" || caught=0; \
	  else \
	    grep -q '^XCHECK GATES FAIL gate list holds' $$log || caught=0; \
	  fi; \
	  grep '^XCHECK GATES' $$log | tail -n 1; \
	  if [ $$caught = 1 ]; then echo "SELFTEST $$run caught"; else echo "SELFTEST $$run MISSED"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "XCHECK GATES SELFTEST PASS"; else echo "XCHECK GATES SELFTEST FAIL"; fi; \
	exit $$failed
