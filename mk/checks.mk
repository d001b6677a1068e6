# ============================================================================
# checks.mk  Scan flush and supply current checks
# ============================================================================

CHECKS_DIR         := $(BUILD)/checks
CHECKS_JOBS        ?= 4
TECH_LEF           ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: scan-flush-part em-part

# ----------------------------------------------------------------------------
# Scan shift through every register of the final netlist
# ----------------------------------------------------------------------------

SCAN_PART_NETLIST  ?= $(PART_RESULTS)/6_final.v
SCAN_PART_BENCH    ?= tb/vct_part_scan_tb.v

scan-flush-part:
	tclsh scripts/scan_flush.tcl -netlist $(SCAN_PART_NETLIST) -bench $(SCAN_PART_BENCH) \
	    -out $(CHECKS_DIR)/scan_part -jobs $(CHECKS_JOBS)

# ----------------------------------------------------------------------------
# Supply currents of the sign-off run against the LEF limits
# ----------------------------------------------------------------------------

EM_PART_CURRENTS   ?= $(BUILD)/signoff/vct_part/ir/VDD.current.csv \
                      $(BUILD)/signoff/vct_part/ir/VSS.current.csv

em-part:
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_em.tcl -lef $(TECH_LEF) $(EM_PART_CURRENTS) | tee $(CHECKS_DIR)/em_part.log; \
	    exit $${PIPESTATUS[0]}
