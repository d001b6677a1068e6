# ============================================================================
# checks.mk  Scan flush, supply, spacing and flat timing checks
# ============================================================================

CHECKS_DIR         := $(BUILD)/checks
CHECKS_JOBS        ?= 4
TECH_LEF           ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: scan-flush-part scan-flush-top em-part em-top ir-sum tm2-spacing tm2-spacing-selftest edge-area flat-timing top-floorplan-check top-floorplan-channels

# ----------------------------------------------------------------------------
# Scan shift through every register of the final netlist
# ----------------------------------------------------------------------------

SCAN_PART_NETLIST  ?= $(PART_SHIP)/6_final.v
SCAN_PART_BENCH    ?= tb/vct_part_scan_tb.v

scan-flush-part:
	tclsh scripts/scan_flush.tcl -netlist $(SCAN_PART_NETLIST) -bench $(SCAN_PART_BENCH) \
	    -out $(CHECKS_DIR)/scan_part -jobs $(CHECKS_JOBS)

# The top's chain 0 runs through the four partitions' netlists
SCAN_TOP_NETLIST   ?= $(TOP_SHIP)/6_final.v
SCAN_TOP_BENCH     ?= tb/vct_scan_tb.v tb/vct_scan_tb_chain.v

scan-flush-top:
	tclsh scripts/scan_flush.tcl -netlist $(SCAN_TOP_NETLIST) -part $(SCAN_PART_NETLIST) \
	    $(addprefix -bench ,$(SCAN_TOP_BENCH)) -out $(CHECKS_DIR)/scan_top -jobs $(CHECKS_JOBS)

# ----------------------------------------------------------------------------
# Supply currents of the sign-off run against the LEF limits
# ----------------------------------------------------------------------------

# The sign-off command keeps its run folders to itself, and a copy of the
# project for a planted fault holds only their reports. The supply currents
# are therefore copied out of each run's folder into the checks' own, where
# the check and its fault read them. A copy is renewed when the run's file is
# newer, and stands alone where the run's folder is absent.
EM_DIR             := $(CHECKS_DIR)/em
EM_LEVELS          := vct_part vct
EM_NETS            := VDD VSS

define em_currents
$(EM_DIR)/$(1)/$(2).current.csv: $(wildcard $(BUILD)/signoff/$(SHIP_RUN_$(1))/ir/$(2).current.csv)
	@test -n "$$<" || { echo "EM FAIL no supply currents $(BUILD)/signoff/$(SHIP_RUN_$(1))/ir/$(2).current.csv: run the level's sign-off first"; exit 1; }
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(EM_LEVELS),$(foreach net,$(EM_NETS),$(eval $(call em_currents,$(level),$(net)))))

EM_PART_CURRENTS   ?= $(EM_DIR)/vct_part/VDD.current.csv $(EM_DIR)/vct_part/VSS.current.csv

em-part: $(EM_PART_CURRENTS)
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_em.tcl -lef $(TECH_LEF) $(EM_PART_CURRENTS) | tee $(CHECKS_DIR)/em_part.log; \
	    exit $${PIPESTATUS[0]}

EM_TOP_CURRENTS    ?= $(EM_DIR)/vct/VDD.current.csv $(EM_DIR)/vct/VSS.current.csv

em-top: $(EM_TOP_CURRENTS)
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_em.tcl -lef $(TECH_LEF) $(EM_TOP_CURRENTS) | tee $(CHECKS_DIR)/em_top.log; \
	    exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Static IR drop of both levels added per rail
# ----------------------------------------------------------------------------

IR_REPORTS         ?= $(BUILD)/signoff/$(SHIP_RUN_vct_part)/report.json $(BUILD)/signoff/$(SHIP_RUN_vct)/report.json

ir-sum:
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/check_ir_sum.tcl $(IR_REPORTS) | tee $(CHECKS_DIR)/ir_sum.log; \
	    exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# TopMetal2 spacing (TM2.bR) on both levels' GDS
# ----------------------------------------------------------------------------

TM2_PYTHON         ?= $(or $(PYTHON_EXE),$(PYTHON))
TM2_PART_GDS       ?= $(PART_SHIP)/6_final.gds
TM2_TOP_GDS        ?= $(TOP_SHIP)/6_final.gds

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

# ----------------------------------------------------------------------------
# Metal minimum area along the partitions' edges in the top's GDS
# ----------------------------------------------------------------------------

edge-area:
	mkdir -p $(CHECKS_DIR)
	$(TM2_PYTHON) scripts/check_edge_area.py $(TM2_TOP_GDS) | tee $(CHECKS_DIR)/edge_area.log; \
	    exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Flat timing of the top with its partition netlists
# ----------------------------------------------------------------------------

FLAT_DIR           := $(CHECKS_DIR)/flat
FLAT_TOP_ODB       ?= $(TOP_SHIP)/6_final.odb
FLAT_TOP_SPEF      ?= $(TOP_SHIP)/6_final.spef
FLAT_PART_ODB      ?= $(PART_SHIP)/6_final.odb
FLAT_PART_SPEF     ?= $(PART_SHIP)/6_final.spef
FLAT_CORNERS       ?= slow fast
FLAT_MODES         ?= func shift
FLAT_THREADS       ?= 4

# The flow's 6_final.v leaves out the antenna diodes that its SPEF names,
# so each level's netlist is written again from its database
FLAT_NETLIST = mkdir -p $(@D) && openroad -no_init -exit -threads $(FLAT_THREADS) \
    <(printf 'read_db %s\nwrite_verilog %s\n' $< $@) > $@.log

$(FLAT_DIR)/vct.v: $(FLAT_TOP_ODB)
	$(FLAT_NETLIST)

$(FLAT_DIR)/vct_part.v: $(FLAT_PART_ODB)
	$(FLAT_NETLIST)

# One corner and mode a session; a session that hangs fails after an hour
flat-timing: $(FLAT_DIR)/vct.v $(FLAT_DIR)/vct_part.v
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        log=$(FLAT_DIR)/flat_timing_$${corner}_$$mode.log; \
	        CORNER=$$corner MODE=$$mode OUT_DIR=$(FLAT_DIR) \
	        TOP_NETLIST=$(FLAT_DIR)/vct.v TOP_SPEF=$(FLAT_TOP_SPEF) \
	        PART_NETLIST=$(FLAT_DIR)/vct_part.v PART_SPEF=$(FLAT_PART_SPEF) \
	            timeout 3600 sta -no_init -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $$log 2>&1 \
	            || status=1; \
	        echo "$$corner $$mode: $$(tail -n 1 $$log)"; \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Top layout against its floorplan targets
# ----------------------------------------------------------------------------

TOP_FLOORPLAN_ODB  ?= $(TOP_SHIP)/6_final.odb
TOP_FLOORPLAN_PLACED_ODB ?= $(TOP_PLACED_ODB)

# Utilization is held to its target on the placed database and reported on
# the final one, which carries the tree, repair and ECO cells
top-floorplan-check:
	mkdir -p $(CHECKS_DIR)
	ODB=$(TOP_FLOORPLAN_PLACED_ODB) STAGE=placed openroad -no_init -exit -threads 1 \
	    -log $(CHECKS_DIR)/top_floorplan_placed.log scripts/check_top_floorplan.tcl
	ODB=$(TOP_FLOORPLAN_ODB) STAGE=final openroad -no_init -exit -threads 1 \
	    -log $(CHECKS_DIR)/top_floorplan.log scripts/check_top_floorplan.tcl

# The channel items alone, for their planted faults while the placed
# utilization of release 1.4 stays open
top-floorplan-channels:
	mkdir -p $(CHECKS_DIR)
	ITEMS=channels,channels_empty,plain_channels ODB=$(TOP_FLOORPLAN_PLACED_ODB) STAGE=placed \
	    openroad -no_init -exit -threads 1 -log $(CHECKS_DIR)/top_floorplan_channels.log \
	    scripts/check_top_floorplan.tcl

# ----------------------------------------------------------------------------
# Clock power analysis
# ----------------------------------------------------------------------------

# Not a check: the clock network's power by clock and part of the tree, its
# shape and gating, from the inputs of each level's sign-off power run, and
# the worst setup and hold slack of each clock from its timing run
CLOCK_POWER_DIR    := $(CHECKS_DIR)/clock_power
CLOCK_POWER_LEVELS := vct_part vct

.PHONY: clock-power

clock-power:
	mkdir -p $(CLOCK_POWER_DIR)
	for level in $(CLOCK_POWER_LEVELS); do \
	  run=$(BUILD)/signoff/$$( [ $$level = vct ] && echo $(SHIP_RUN_vct) || echo $(SHIP_RUN_vct_part) ); \
	  CP_RUN=$$run CP_OUT=$(CLOCK_POWER_DIR)/$$level \
	    openroad -no_init -exit -threads 4 scripts/clock_power.tcl > $(CLOCK_POWER_DIR)/$$level.log 2>&1 \
	    || { tail -n 5 $(CLOCK_POWER_DIR)/$$level.log; exit 1; }; \
	  $(PYTHON) scripts/clock_power.py $(CLOCK_POWER_DIR)/$$level --label "of $$level, run $$run" \
	    > $(CLOCK_POWER_DIR)/$$level.txt || { cat $(CLOCK_POWER_DIR)/$$level.txt; exit 1; }; \
	  $(PYTHON) scripts/clock_slack.py $$run >> $(CLOCK_POWER_DIR)/$$level.txt \
	    || { tail -n 3 $(CLOCK_POWER_DIR)/$$level.txt; exit 1; }; \
	  echo "CLOCK POWER written to $(CLOCK_POWER_DIR)/$$level.txt"; \
	done
