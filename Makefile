# ============================================================================
# Makefile  Build, test and sign-off targets of Picotee-VCT
# ============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
JOBS       ?= 8
BUILD      := build

.PHONY: all test ci-function ci-xcheck ci-flow ci-early ci-floorplan pictures clean

all: test

include mk/model.mk
include mk/bench.mk
include mk/flow.mk
include eco/eco.mk
include mk/checks.mk
include mk/handoff.mk
include mk/antenna.mk

# ----------------------------------------------------------------------------
# CI: function checks, partition through global placement, early checks
# ----------------------------------------------------------------------------

test: ci-function ci-xcheck ci-flow ci-early ci-floorplan

ci-function:
	signoff run signoff/vct.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff/ci-function

ci-xcheck: xcheck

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
# Full sign-off: release 1.0 from a clean build to GDS, the release 1.1 ECO
# on its databases, the command on every configuration, the hand-off and
# the project's own checks
# ----------------------------------------------------------------------------

SIGNOFF_JOBS      ?= 8
PART_SIGNOFF_JOBS ?= 4
SIDE_CPUS         ?= 12-14
SIDE_JOBS         ?= 3

.PHONY: signoff signoff-part top-flow signoff-top signoff-part-eco signoff-top-eco own-checks

# Independent branches run side by side, each as a serial make of its own,
# because under make -j the jobs of all would share one job server. The
# first stage builds release 1.0's partition. The second signs it off and
# builds release 1.0's top and the partition's ECO. The third signs off
# release 1.0's top on the side cores to the end, and the partition's ECO
# while the top's ECO and the hand-off are built. The last signs off the
# top's ECO beside the own checks that do not read its supply currents,
# and the own checks run even when a sign-off fails.
signoff:
	$(MAKE) -f Makefile part-final
	status=0; \
	$(MAKE) -f Makefile signoff-part & part=$$!; \
	$(MAKE) -f Makefile part-eco11 part-eco11-views PART_CPUS=$(SIDE_CPUS) & eco=$$!; \
	$(MAKE) -f Makefile top-flow || status=1; \
	wait $$part || status=1; \
	wait $$eco || status=1; \
	exit $$status
	status=0; \
	$(MAKE) -f Makefile signoff-top TOP_SIGNOFF_CPUS=$(SIDE_CPUS) SIGNOFF_JOBS=$(SIDE_JOBS) & top=$$!; \
	$(MAKE) -f Makefile signoff-part-eco & part=$$!; \
	{ $(MAKE) -f Makefile top-eco11 && $(MAKE) -f Makefile handoff; } || status=1; \
	wait $$part || status=1; \
	taskset -c $(PART_CPUS) $(MAKE) -f Makefile own-checks-layout STRICT_CORE=$(lastword $(subst -, ,$(PART_CPUS))) & own=$$!; \
	$(MAKE) -f Makefile signoff-top-eco || status=1; \
	$(MAKE) -k -f Makefile em-part em-top ir-sum || status=1; \
	wait $$own || status=1; \
	wait $$top || status=1; \
	exit $$status

signoff-part:
	taskset -c $(PART_CPUS) signoff run signoff/vct_part.toml -j $(PART_SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/vct_part

signoff-part-eco:
	taskset -c $(PART_CPUS) signoff run signoff/vct_part_eco.toml -j $(PART_SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/vct_part_eco

# The top reads views written from the partition's finished database
top-flow:
	$(MAKE) -f Makefile part-views
	$(MAKE) -f Makefile top-place
	$(MAKE) -f Makefile top-final

TOP_SIGNOFF_CPUS ?= 0-14

signoff-top:
	taskset -c $(TOP_SIGNOFF_CPUS) signoff run signoff/vct.toml -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/vct

# The hand-off views come before the top's ECO sign-off, which compares
# them with the committed ones
ECO_SIGNOFF_CPUS ?= 4-11

signoff-top-eco:
	taskset -c $(ECO_SIGNOFF_CPUS) signoff run signoff/vct_eco.toml -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/vct_eco

# Each check runs even when one before it fails, and make reports them all.
# The supply checks read the currents and drops of both levels' sign-off.
OWN_LAYOUT_CHECKS := xcheck scan-flush-part scan-flush-top tm2-spacing tm2-spacing-selftest \
                     edge-area flat-timing top-floorplan-check abstract-check \
                     abstract-check-selftest strict-antenna

.PHONY: own-checks-layout

own-checks-layout:
	$(MAKE) -k -f Makefile $(OWN_LAYOUT_CHECKS)

own-checks:
	$(MAKE) -k -f Makefile $(OWN_LAYOUT_CHECKS) em-part em-top ir-sum

