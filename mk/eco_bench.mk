# ============================================================================
# eco_bench.mk  Patched top bench on a gate-level netlist
# ============================================================================

ECO_GATE_NETLIST   ?= $(ECO_RESULTS)/6_final.v
ECO_GATE_PART      ?= $(PART_SHIP)/6_final.v
ECO_GATE_DIR       ?= $(ECO_DIR)/gate
ECO_GATE_RUNS      ?= exchange_timeout_seen
ECO_GATE_JOBS      ?= 4
ECO_GATE_TIMEOUT   ?= 900
ECO_GATE_LIBERTY   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_GATE_CELLS     := $(ECO_GATE_DIR)/sg13g2_cells.v
ECO_GATE_BENCH     := $(addprefix $(ECO_SOURCE)/,$(BENCH_TB))
ECO_GATE_SRAMS     := $(KIT_SRAM_V)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                      $(KIT_SRAM_V)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(KIT_SRAM_V)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                      $(KIT_SRAM_V)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Random power-up values in every flop and memory, as the bench allows
ECO_GATE_START     ?= +verilator+rand+reset+2 +verilator+seed+1

.PHONY: eco-bench-gate

# ----------------------------------------------------------------------------
# Gate-level runs of the patched bench
# ----------------------------------------------------------------------------

# Cells are built from Liberty as in the scan flush, and the clock gate,
# which Liberty gives only as a statetable, from its model in tb/. Each run
# takes its plusargs from the copy's design file, so it reads the patched
# cases, and passes when its last line is BENCH PASS.
eco-bench-gate:
	@for file in $(ECO_GATE_NETLIST) $(ECO_GATE_PART) $(ECO_GATE_BENCH) $(ECO_DIR)/design.json; do \
	  test -r $$file || { echo "BENCH FAIL $$file not readable"; exit 1; }; \
	done
	mkdir -p $(ECO_GATE_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $(ECO_GATE_LIBERTY); write_verilog -noattr $(ECO_GATE_CELLS)" \
	    > $(ECO_GATE_DIR)/cells.log 2>&1 || { tail -n 20 $(ECO_GATE_DIR)/cells.log; echo "BENCH FAIL cell models"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	    --x-assign unique --x-initial unique \
	    -j $(ECO_GATE_JOBS) --Mdir $(ECO_GATE_DIR)/obj -o $(BENCH_TOP) --top-module $(BENCH_TOP) \
	    $(ECO_GATE_SRAMS) $(ECO_GATE_CELLS) tb/sg13g2_slgcp_1.v $(ECO_GATE_PART) $(ECO_GATE_NETLIST) \
	    $(ECO_GATE_BENCH) > $(ECO_GATE_DIR)/build.log 2>&1 \
	    || { tail -n 40 $(ECO_GATE_DIR)/build.log; echo "BENCH FAIL build"; exit 1; }
	@failed=0; \
	for run in $(ECO_GATE_RUNS); do \
	  plusargs=$$($(PYTHON) -c 'import json, sys; print(" ".join(entry for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"] if entry.split()[0] == "+test=" + sys.argv[2]))' \
	      $(ECO_DIR)/design.json $$run); \
	  if [ -z "$$plusargs" ]; then echo "$$run: BENCH FAIL no such run in $(ECO_DIR)/design.json"; failed=1; continue; fi; \
	  start=$$(date +%s%N); \
	  timeout $(ECO_GATE_TIMEOUT) $(ECO_GATE_DIR)/obj/$(BENCH_TOP) $(ECO_GATE_START) $$plusargs \
	      +period_ns=$(BENCH_PERIOD) > $(ECO_GATE_DIR)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- \|^SIGNOFF \|^$$' $(ECO_GATE_DIR)/$$run.log | tail -n 1); \
	  printf '%-30s %8d ms  %s\n' $$run $$milliseconds "$$last"; \
	  grep -m 3 '^ERROR' $(ECO_GATE_DIR)/$$run.log; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(ECO_GATE_DIR)/$$run.log; then failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "BENCH PASS gate level $(ECO_GATE_NETLIST)"; \
	else echo "BENCH FAIL gate level $(ECO_GATE_NETLIST)"; fi; \
	exit $$failed
