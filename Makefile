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
include mk/checks.mk
include mk/handoff.mk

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
	openroad -python -exit flow/common/picture.py $(TOP_RESULTS)/6_final.odb doc/images/vct_final.png 1600
	openroad -python -exit flow/common/picture.py $(PART_RESULTS)/6_final.odb doc/images/vct_part_final.png 700

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Full sign-off: both levels from a clean build to GDS, then the command and
# the project's own checks. Outside CI, 90 minutes on the fifteen cores from
# a clean checkout (run M2), 35 of them in the top's DRC.
# ----------------------------------------------------------------------------

SIGNOFF_JOBS      ?= 8
PART_SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-part top-flow signoff-top own-checks

# The partition's sign-off and the top's flow both start from the
# partition's finished database, so they run side by side, as two serial
# makes: under make -j2 the jobs of both would share one job server. The
# own checks run after the top's sign-off even when it fails.
signoff:
	$(MAKE) -f Makefile part-final
	$(MAKE) -f Makefile signoff-part & part=$$!; \
	status=0; \
	$(MAKE) -f Makefile top-flow || status=1; \
	wait $$part || status=1; \
	exit $$status
	status=0; \
	$(MAKE) -f Makefile signoff-top || status=1; \
	$(MAKE) -f Makefile own-checks || status=1; \
	exit $$status

signoff-part:
	taskset -c $(PART_CPUS) signoff run signoff/vct_part.toml -j $(PART_SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/vct_part

# The top reads views written from the partition's finished database. The
# hand-off views come before the top's sign-off, which compares them with
# the committed ones.
top-flow:
	$(MAKE) -f Makefile part-views
	$(MAKE) -f Makefile top-place
	$(MAKE) -f Makefile top-final
	$(MAKE) -f Makefile handoff

signoff-top:
	signoff run signoff/vct.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/vct

# Each check runs even when one before it fails, and make reports them all
own-checks:
	$(MAKE) -k -f Makefile xcheck scan-flush-part scan-flush-top em-part em-top ir-sum \
	    tm2-spacing tm2-spacing-selftest edge-area flat-timing top-floorplan-check \
	    abstract-check abstract-check-selftest
