# ============================================================================
# eco.mk  Release 1.3 metal-only ECO on the release 1.2 top
# ============================================================================

ECO_DIR      := $(BUILD)/eco
ECO_SOURCE   := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/patches/*.patch))

.PHONY: eco-source

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The frozen RTL, bench, cases and model are copied and patched, and the
# patched model writes every case again. The copy's design file names the
# copy's files from the project's root, where sign-off runs.
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb tests model design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	$(PYTHON) $(ECO_SOURCE)/model/vct_model.py --out $(ECO_SOURCE)/tests/cases
	$(PYTHON) eco/design_paths.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $(ECO_DIR)/design.json

# ----------------------------------------------------------------------------
# Resynthesis of the patched RTL
# ----------------------------------------------------------------------------

# The top's own flow settings, with the patched copy of its RTL files; the
# file list is read from the top's flow configuration
ECO_SYNTH_WORK := $(abspath $(ECO_DIR))/synth
ECO_SYNTH_V    := $(ECO_SYNTH_WORK)/results/$(ORFS_PLATFORM)/vct/base/1_2_yosys.v
ECO_RTL_NAMES   = $(shell sed -n '/^export VERILOG_FILES/,/^export SDC_FILE/p' flow/vct/config.mk | grep -o '[a-z0-9_]*\.v')
ECO_CPUS       ?= $(TOP_CPUS)

.PHONY: eco-synth

eco-synth: eco-source
	rm -rf $(ECO_SYNTH_WORK)
	taskset -c $(ECO_CPUS) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/vct/config.mk PROJECT_ROOT=$(CURDIR) WORK_HOME=$(ECO_SYNTH_WORK) \
	  VERILOG_FILES="$(addprefix $(abspath $(ECO_SOURCE))/rtl/,$(ECO_RTL_NAMES))" $(ECO_SYNTH_V)

# ----------------------------------------------------------------------------
# Metal-only change on the release 1.2 top
# ----------------------------------------------------------------------------

# The change runs as a flow variant of the top: its start is a copy of
# release 1.2's final database, and the stock final report and GDS stages
# follow it
ECO_VARIANT  := eco13
ECO_RESULTS  := $(TOP_WORK)/results/$(ORFS_PLATFORM)/vct/$(ECO_VARIANT)
ECO_LIBERTY  := $(FLOW_HOME)/platforms/$(ORFS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_ORFS      = $(TOP_ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-query eco-route eco-final eco-layout

eco-query: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(ECO_DIR)
	openroad -python -no_splash -exit eco/query.py $< $(ECO_LIBERTY) $(ECO_DIR)/query.tcl \
	  > $(ECO_DIR)/query.log 2>&1 || { tail -n 5 $(ECO_DIR)/query.log; exit 1; }
	grep -q "ECO QUERY PASS" $(ECO_DIR)/query.log

eco-route: eco-query
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_QUERY=$(abspath $(ECO_DIR))/query.tcl ECO_BASE_SPEF=$(TOP_RESULTS)/6_final.spef run
	openroad -python -no_splash -exit eco/restore_wires.py $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_1_fill.odb \
	  > $(ECO_DIR)/restore_wires.log 2>&1 || { tail -n 5 $(ECO_DIR)/restore_wires.log; exit 1; }
	grep "^WIRES RESTORED" $(ECO_DIR)/restore_wires.log

# The nets whose wires differ from release 1.2's, by their geometry
eco-final: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report elapsed
	$(ECO_ORFS) do-gds
	openroad -python -no_splash -exit eco/rerouted.py $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb \
	  > $(ECO_DIR)/rerouted.txt 2>&1 || { tail -n 5 $(ECO_DIR)/rerouted.txt; exit 1; }
	grep "^NETS CHANGED" $(ECO_DIR)/rerouted.txt

eco-layout:
	$(MAKE) -f Makefile eco-route
	$(MAKE) -f Makefile eco-final

# ----------------------------------------------------------------------------
# Hand-off, own checks and sign-off of the change
# ----------------------------------------------------------------------------

# The hand-off and the own checks of release 1.2, pointed at the change's
# database and the patched RTL, in folders of their own
ECO_RTL       = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')
ECO_SHIP_ARGS = TOP_SHIP=$(ECO_RESULTS) SHIP_RUN_vct=vct_eco CHECKS_DIR=$(BUILD)/checks_eco \
                HANDOFF_DIR=$(BUILD)/handoff_eco HANDOFF_COMMITTED=handoff \
                BENCH_DIR=$(BUILD)/bench_eco BENCH_RTL="$(ECO_RTL)"
ECO_SIGNOFF_CPUS ?= $(TOP_SIGNOFF_CPUS)

.PHONY: eco-handoff eco-handoff-views eco-own-checks eco-own-checks-layout eco-supply-checks eco-signoff
.PHONY: eco-mask-diff eco-paths eco-picture

# The change's new wires over the wires around them, for the README
eco-picture:
	klayout -zz -r eco/picture.py -rd start=$(TOP_RESULTS)/6_final.gds -rd final=$(ECO_RESULTS)/6_final.gds \
	  -rd image=doc/images/vct_eco_change.png -rd box="840 30 1880 190"

# Slack of the new register's paths in the flat netlist, one corner and
# mode a session; the flat timing check writes the netlists first
ECO_FLAT_DIR := $(BUILD)/checks_eco/flat

eco-paths:
	test -f $(ECO_FLAT_DIR)/vct.v -a -f $(ECO_FLAT_DIR)/vct_part.v
	for corner in slow fast; do \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode ECO_QUERY=$(ECO_DIR)/query.tcl \
	    TOP_NETLIST=$(ECO_FLAT_DIR)/vct.v TOP_SPEF=$(ECO_RESULTS)/6_final.spef \
	    PART_NETLIST=$(ECO_FLAT_DIR)/vct_part.v PART_SPEF=$(PART_SHIP)/6_final.spef \
	      timeout 1800 sta -no_init -exit -threads 4 eco/paths.tcl > $(ECO_DIR)/paths_$${corner}_$$mode.txt 2>&1; \
	    grep -q "ECO PATHS DONE" $(ECO_DIR)/paths_$${corner}_$$mode.txt || { tail -n 5 $(ECO_DIR)/paths_$${corner}_$$mode.txt; exit 1; }; \
	    grep -v "^Warning" $(ECO_DIR)/paths_$${corner}_$$mode.txt | grep -A 14 "^paths"; \
	  done; \
	done

# Mask layers whose shapes differ from release 1.2's GDS; only metal and
# via layers may
eco-mask-diff:
	mkdir -p $(ECO_DIR)
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/gds_mask_diff.py $(TOP_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  | tee $(ECO_DIR)/mask_diff.log; exit $${PIPESTATUS[0]}

eco-handoff:
	$(MAKE) -f Makefile handoff $(ECO_SHIP_ARGS)

eco-handoff-views:
	$(MAKE) -f Makefile handoff-views $(ECO_SHIP_ARGS)

eco-own-checks-layout:
	$(MAKE) -k -f Makefile $(OWN_LAYOUT_CHECKS) $(ECO_SHIP_ARGS)

# The supply checks read the currents and drops of the change's sign-off
eco-supply-checks:
	$(MAKE) -k -f Makefile em-top ir-sum clock-power $(ECO_SHIP_ARGS)

eco-own-checks:
	$(MAKE) -k -f Makefile eco-own-checks-layout eco-mask-diff eco-supply-checks eco-bench-gate eco-paths

eco-signoff:
	taskset -c $(ECO_SIGNOFF_CPUS) signoff run signoff/vct_eco.toml -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/vct_eco
