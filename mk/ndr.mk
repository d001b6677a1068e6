# ============================================================================
# ndr.mk  Clock non-default spacing on both levels' final layouts
# ============================================================================

NDR_DIR           := $(CHECKS_DIR)/clock_ndr
NDR_CPUS          ?= $(PART_CPUS)
NDR_THREADS       ?= 2
NDR_PART_ODB      ?= $(PART_SHIP)/6_final.odb
NDR_TOP_ODB       ?= $(TOP_SHIP)/6_final.odb
NDR_FAULT_SOURCE  ?= $(PART_SHIP)/6_final.odb

.PHONY: clock-ndr clock-ndr-part clock-ndr-top clock-ndr-fault

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Two router sessions a level, one after the other, on the same cores:
# about 4 minutes for the partition and 17 for the top on two threads
define clock_ndr
clock-ndr-$(1):
	mkdir -p $(NDR_DIR)/$(1)
	NDR_CHECK_ODB=$(abspath $(2)) NDR_CHECK_DIR=$(abspath $(NDR_DIR)/$(1)) NDR_CHECK_THREADS=$(NDR_THREADS) \
	  taskset -c $(NDR_CPUS) openroad -no_splash -no_init -exit -threads $(NDR_THREADS) \
	  -log $(NDR_DIR)/$(1).log scripts/check_clock_ndr.tcl > /dev/null 2>&1; status=$$$$?; \
	  sed -n '/^CLOCK NDR/,$$$$p' $(NDR_DIR)/$(1).log; \
	  grep -q '^CLOCK NDR PASS' $(NDR_DIR)/$(1).log && test $$$$status -eq 0 || \
	  { tail -1 $(NDR_DIR)/$(1).log | grep -q '^CLOCK NDR' || echo "CLOCK NDR FAIL: $(1) ended without a verdict"; exit 1; }
endef
$(eval $(call clock_ndr,part,$(NDR_PART_ODB)))
$(eval $(call clock_ndr,top,$(NDR_TOP_ODB)))

clock-ndr:
	status=0; \
	$(MAKE) -f Makefile clock-ndr-part || status=1; \
	$(MAKE) -f Makefile clock-ndr-top || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# A tie cell is placed after routing with its output stub beside a clock
# wire, inside the rule's spacing and outside the kit's. The check must fail
# and name that cell's net.
clock-ndr-fault:
	mkdir -p $(NDR_DIR)/fault
	cp $(NDR_FAULT_SOURCE) $(NDR_DIR)/fault/6_final.odb
	FAULT_ODB=$(abspath $(NDR_DIR)/fault/6_final.odb) taskset -c $(NDR_CPUS) \
	  openroad -no_splash -no_init -exit -threads 1 tests/faults/clock_ndr_cell.tcl \
	  | tee $(NDR_DIR)/fault_plant.log; exit $${PIPESTATUS[0]}
	cell=$$(sed -n 's/^CLOCK NDR FAULT: \([^ ]*\) .*/\1/p' $(NDR_DIR)/fault_plant.log); \
	test -n "$$cell" || { echo "CLOCK NDR FAULT: no cell was planted"; exit 1; }; \
	$(MAKE) -f Makefile clock-ndr-part NDR_PART_ODB=$(NDR_DIR)/fault/6_final.odb NDR_DIR=$(NDR_DIR)/fault \
	  > $(NDR_DIR)/fault_check.log 2>&1; status=$$?; cat $(NDR_DIR)/fault_check.log; \
	test $$status -ne 0 && grep -q '^CLOCK NDR FAIL: [0-9]* violations' $(NDR_DIR)/fault_check.log \
	  && sed -n '/^CLOCK NDR markers/,$$p' $(NDR_DIR)/fault_check.log | grep -qF " $$cell" \
	  && echo "CLOCK NDR FAULT CAUGHT: $$cell" || { echo "CLOCK NDR FAULT MISSED: $$cell"; exit 1; }
