# ============================================================================
# checks.mk  Scan flush, supply, spacing and flat timing checks
# ============================================================================

CHECKS_DIR         := $(BUILD)/checks
CHECKS_JOBS        ?= 4
TECH_LEF           ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: scan-flush-part scan-flush-top em-part em-top ir-sum tm2-spacing tm2-spacing-selftest

# ----------------------------------------------------------------------------
# Scan shift through every register of the final netlist
# ----------------------------------------------------------------------------

SCAN_PART_NETLIST  ?= $(PART_RESULTS)/6_final.v
SCAN_PART_BENCH    ?= tb/vct_part_scan_tb.v

scan-flush-part:
	tclsh scripts/scan_flush.tcl -netlist $(SCAN_PART_NETLIST) -bench $(SCAN_PART_BENCH) \
	    -out $(CHECKS_DIR)/scan_part -jobs $(CHECKS_JOBS)

# The top's chain 0 runs through the four partitions' netlists
SCAN_TOP_NETLIST   ?= $(TOP_RESULTS)/6_final.v
SCAN_TOP_BENCH     ?= tb/vct_scan_tb.v tb/vct_scan_tb_chain.v

scan-flush-top:
	tclsh scripts/scan_flush.tcl -netlist $(SCAN_TOP_NETLIST) -part $(SCAN_PART_NETLIST) \
	    $(addprefix -bench ,$(SCAN_TOP_BENCH)) -out $(CHECKS_DIR)/scan_top -jobs $(CHECKS_JOBS)

# ----------------------------------------------------------------------------
# Supply currents of the sign-off run against the LEF limits
# ----------------------------------------------------------------------------

EM_PART_CURRENTS   ?= $(BUILD)/signoff/vct_part/ir/VDD.current.csv \
                      $(BUILD)/signoff/vct_part/ir/VSS.current.csv

em-part:
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_em.tcl -lef $(TECH_LEF) $(EM_PART_CURRENTS) | tee $(CHECKS_DIR)/em_part.log; \
	    exit $${PIPESTATUS[0]}

EM_TOP_CURRENTS    ?= $(BUILD)/signoff/vct/ir/VDD.current.csv \
                      $(BUILD)/signoff/vct/ir/VSS.current.csv

em-top:
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_em.tcl -lef $(TECH_LEF) $(EM_TOP_CURRENTS) | tee $(CHECKS_DIR)/em_top.log; \
	    exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Static IR drop of both levels added per rail
# ----------------------------------------------------------------------------

IR_REPORTS         ?= $(BUILD)/signoff/vct_part/report.json $(BUILD)/signoff/vct/report.json

ir-sum:
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_ir_sum.tcl $(IR_REPORTS) | tee $(CHECKS_DIR)/ir_sum.log; \
	    exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# TopMetal2 spacing (TM2.bR) on both levels' GDS
# ----------------------------------------------------------------------------

TM2_PYTHON         ?= $(or $(PYTHON_EXE),$(PYTHON))
TM2_PART_GDS       ?= $(PART_RESULTS)/6_final.gds
TM2_TOP_GDS        ?= $(TOP_RESULTS)/6_final.gds

tm2-spacing:
	mkdir -p $(CHECKS_DIR)
	$(TM2_PYTHON) scripts/check_tm2_spacing.py $(TM2_PART_GDS) | tee $(CHECKS_DIR)/tm2_part.log; \
	    exit $${PIPESTATUS[0]}
	$(TM2_PYTHON) scripts/check_tm2_spacing.py -require $(TM2_TOP_GDS) | tee $(CHECKS_DIR)/tm2_top.log; \
	    exit $${PIPESTATUS[0]}

# The self-test layout holds two pairs that break the rule, and must fail
tm2-spacing-selftest:
	mkdir -p $(CHECKS_DIR)
	$(TM2_PYTHON) scripts/check_tm2_spacing.py -selftest $(CHECKS_DIR)/tm2_selftest.gds \
	    > $(CHECKS_DIR)/tm2_selftest.log; status=$$?; cat $(CHECKS_DIR)/tm2_selftest.log; \
	    test $$status -eq 1 && grep -q '^violations  2 ' $(CHECKS_DIR)/tm2_selftest.log
