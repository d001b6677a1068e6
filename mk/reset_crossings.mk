# ============================================================================
# reset_crossings.mk  Reset-domain crossing check of the RTL
# ============================================================================

RDC_DIR      := $(BUILD)/reset_crossings
RDC_ALLOW    := scripts/reset_crossings.allow
RDC_TIMEOUT  := 600
RDC_KIT_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RDC_LIBERTY  := $(RDC_KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(RDC_KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                $(RDC_KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
RDC_CHECK     = timeout $(RDC_TIMEOUT) $(PYTHON) scripts/check_reset_crossings.py \
                -liberty $(RDC_LIBERTY) -tie test_mode

# Planted crossing of the self-test
RDC_PLANT_FILES := rtl/vct_reset_sync.v rtl/vct_sync.v rtl/vct_clock_gate.v verif/vct_rdc_plant.v
RDC_PLANT_CHECK  = $(RDC_CHECK) -top vct_rdc_plant -files $(RDC_PLANT_FILES) -resets core_rst_n ring_tx_rst_n
RDC_PLANT_GROUP := ring_flag (vct_rdc_plant) -> vct_rdc_plant (vct_rdc_plant) [ring_tx_rst_n]

.PHONY: reset-crossings reset-crossings-selftest

# ----------------------------------------------------------------------------
# Check on the design
# ----------------------------------------------------------------------------

# The last line of the log must be the pass, so a crash or time-out fails
reset-crossings:
	mkdir -p $(RDC_DIR)
	$(RDC_CHECK) -design design.json -allow $(RDC_ALLOW) -out $(RDC_DIR)/vct \
	    > $(RDC_DIR)/vct.log 2>&1; status=$$?; \
	cat $(RDC_DIR)/vct.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(RDC_DIR)/vct.log)" = "RESET CROSSINGS PASS"

# ----------------------------------------------------------------------------
# Self-test on the planted design
# ----------------------------------------------------------------------------

# Four runs on the planted design: with an allowance that matches nothing
# it must fail and name the planted group and the stale line, with the group
# allowed it must pass, with the gated sampler left out of the allowance it
# must fail and name that register, and with a missing source file it must
# fail.
reset-crossings-selftest:
	@mkdir -p $(RDC_DIR)
	@failed=0; \
	for run in stale accepted partial; do \
	  $(RDC_PLANT_CHECK) -allow verif/vct_rdc_plant_$$run.allow -out $(RDC_DIR)/plant_$$run \
	      > $(RDC_DIR)/plant_$$run.log 2>&1; \
	done; \
	$(RDC_CHECK) -top vct_rdc_plant -files $(RDC_PLANT_FILES) verif/vct_rdc_missing.v \
	    -resets core_rst_n ring_tx_rst_n -allow verif/vct_rdc_plant_accepted.allow \
	    -out $(RDC_DIR)/plant_missing > $(RDC_DIR)/plant_missing.log 2>&1; \
	for run in stale accepted partial missing; do \
	  log=$(RDC_DIR)/plant_$$run.log; \
	  last="$$(tail -n 1 $$log)"; \
	  caught=1; \
	  case $$run in \
	    stale) \
	      test "$$last" = "RESET CROSSINGS FAIL" || caught=0; \
	      grep -qxF 'CROSSING NOT ALLOWED $(RDC_PLANT_GROUP)' $$log || caught=0; \
	      grep -A1 -F '$(RDC_PLANT_GROUP)' $$log | grep -q ': core_copy core_count$$' || caught=0; \
	      grep -q '^RESET CROSSINGS ERROR stale allowance .*core_seen' $$log || caught=0; \
	      ! grep -q '^CROSSING.* -> u_flag_sync ' $$log || caught=0 ;; \
	    accepted) \
	      test "$$last" = "RESET CROSSINGS PASS" || caught=0; \
	      grep -qxF 'CROSSING allowed     $(RDC_PLANT_GROUP)' $$log || caught=0 ;; \
	    partial) \
	      test "$$last" = "RESET CROSSINGS FAIL" || caught=0; \
	      grep -qxF 'CROSSING NOT ALLOWED $(RDC_PLANT_GROUP)' $$log || caught=0; \
	      grep -q '^RESET CROSSINGS ERROR .* registers core_count not listed, none listed but not found' $$log || caught=0 ;; \
	    missing) \
	      test "$$last" = "RESET CROSSINGS FAIL" || caught=0; \
	      grep -q '^RESET CROSSINGS ERROR missing file verif/vct_rdc_missing.v' $$log || caught=0 ;; \
	  esac; \
	  grep '^CROSSING \|^    source \|^RESET CROSSINGS' $$log; \
	  if [ $$caught = 1 ]; then echo "SELFTEST $$run as expected"; else echo "SELFTEST $$run MISSED"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "RESET CROSSINGS SELFTEST PASS"; else echo "RESET CROSSINGS SELFTEST FAIL"; fi; \
	exit $$failed
