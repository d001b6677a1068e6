# ============================================================================
# Makefile  Build, test and sign-off targets of Picotee-VCT
# ============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
JOBS       ?= 8
BUILD      := build

.PHONY: all test ci-function ci-xcheck ci-reset-crossings ci-formal ci-flow ci-early ci-floorplan pictures clean

all: test

include mk/model.mk
include mk/bench.mk
include mk/xcheck_gates.mk
include mk/reset_crossings.mk
include mk/flow.mk
include mk/checks.mk
include mk/handoff.mk
include mk/antenna.mk
include mk/formal.mk
include mk/ndr.mk

# ----------------------------------------------------------------------------
# CI: function checks, partition through global placement, early checks
# ----------------------------------------------------------------------------

test: ci-function ci-xcheck ci-reset-crossings ci-formal ci-flow ci-early ci-floorplan

ci-function:
	signoff run signoff/vct.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff/ci-function

ci-xcheck: xcheck xcheck-gates xcheck-gates-selftest

ci-reset-crossings: reset-crossings reset-crossings-selftest

ci-formal: formal formal-selftest

# CI builds no routed partition, so the top reads views written from the
# partition's placed database
ci-flow:
	$(MAKE) -f Makefile part-place
	$(MAKE) -f Makefile top-synth PART_ABSTRACT_SOURCE=3_place

ci-early: ci-flow
	signoff run signoff/vct_part.toml --early $(PART_PLACED_ODB) -j $(JOBS) --out $(BUILD)/signoff/ci-early-part
	signoff run signoff/vct.toml --early $(TOP_SYNTH_V) -j $(JOBS) --out $(BUILD)/signoff/ci-early-top

ci-floorplan: ci-flow
	$(FLOORPLAN_CHECK)

# ----------------------------------------------------------------------------
# Layout pictures of both levels for the README
# ----------------------------------------------------------------------------

pictures:
	mkdir -p doc/images
	openroad -python -exit flow/common/picture.py $(PART_PLACED_ODB) doc/images/vct_part_place.png 700
	openroad -python -exit flow/common/picture.py $(TOP_SHIP)/6_final.odb doc/images/vct_final.png 1600
	openroad -python -exit flow/common/picture.py $(PART_SHIP)/6_final.odb doc/images/vct_part_final.png 700

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Full sign-off: both levels from a clean build to GDS, the command on each,
# the hand-off and the project's own checks
# ----------------------------------------------------------------------------

SIGNOFF_JOBS      ?= 8
PART_SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-part top-flow signoff-top own-checks

# The partition's sign-off runs beside the top's flow, each as a serial make
# of its own, because under make -j the jobs of both would share one job
# server. The top's sign-off compares the hand-off views, so the hand-off
# comes first. The own checks then run beside it on the partition's cores:
# the stricter antenna deck and the clock rule check each on cores of their
# own, the rest one after another. Every check runs even when one before it
# fails, the clock power analysis comes after each level's sign-off, and
# make fails if any step failed.
signoff:
	$(MAKE) -f Makefile part-final
	status=0; \
	$(MAKE) -f Makefile signoff-part & part=$$!; \
	{ $(MAKE) -f Makefile top-flow && $(MAKE) -f Makefile handoff; } || status=1; \
	wait $$part || status=1; \
	exit $$status
	status=0; \
	taskset -c $(PART_FIRST_CPU) $(MAKE) -k -f Makefile $(OWN_QUICK_CHECKS) FORMAL_CPUS=$(PART_FIRST_CPU) & quick=$$!; \
	$(MAKE) -f Makefile strict-antenna STRICT_CORE=$(PART_LAST_CPU) & antenna=$$!; \
	$(MAKE) -k -f Makefile clock-ndr clock-ndr-fault NDR_CPUS=$(PART_MIDDLE_CPUS) & ndr=$$!; \
	$(MAKE) -f Makefile signoff-top || status=1; \
	$(MAKE) -k -f Makefile em-part em-top ir-sum clock-power || status=1; \
	for job in $$quick $$antenna $$ndr; do wait $$job || status=1; done; \
	exit $$status

PART_FIRST_CPU   = $(firstword $(subst -, ,$(PART_CPUS)))
PART_MIDDLE_CPUS = $(shell echo $$(( $(PART_FIRST_CPU) + 1 ))-$$(( $(PART_LAST_CPU) - 1 )))
PART_LAST_CPU = $(lastword $(subst -, ,$(PART_CPUS)))

signoff-part:
	taskset -c $(PART_CPUS) signoff run signoff/vct_part.toml -j $(PART_SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/vct_part

# The top reads views written from the partition's finished database
top-flow:
	$(MAKE) -f Makefile part-views
	$(MAKE) -f Makefile top-place
	$(MAKE) -f Makefile top-final

TOP_SIGNOFF_CPUS ?= 4-14

signoff-top:
	taskset -c $(TOP_SIGNOFF_CPUS) signoff run signoff/vct.toml -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/vct

# Each check runs even when one before it fails, and make reports them all.
# The supply checks read the currents and drops of both levels' sign-off.
OWN_QUICK_CHECKS  := xcheck xcheck-gates xcheck-gates-selftest reset-crossings reset-crossings-selftest \
                     scan-flush-part scan-flush-top tm2-spacing tm2-spacing-selftest \
                     edge-area flat-timing top-floorplan-check abstract-check \
                     abstract-check-selftest formal formal-selftest
OWN_LAYOUT_CHECKS := $(OWN_QUICK_CHECKS) strict-antenna clock-ndr clock-ndr-fault

.PHONY: own-checks-layout

own-checks-layout:
	$(MAKE) -k -f Makefile $(OWN_LAYOUT_CHECKS)

own-checks:
	$(MAKE) -k -f Makefile $(OWN_LAYOUT_CHECKS) em-part em-top ir-sum

