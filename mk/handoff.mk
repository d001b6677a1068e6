# ============================================================================
# handoff.mk  Views for chip integration
# ============================================================================

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_WORK      := $(HANDOFF_DIR)/work
HANDOFF_TOP       := $(HANDOFF_DIR)/vct
HANDOFF_PART      := $(HANDOFF_DIR)/vct_part
HANDOFF_CORNERS   := slow fast typ
HANDOFF_MODES     := func shift
HANDOFF_THREADS   ?= 3
HANDOFF_PYTHON    ?= $(or $(PYTHON_EXE),$(PYTHON))
HANDOFF_SCRIPT    := scripts/handoff_manifest.py

# The manifest names the last commit that changed these
HANDOFF_SOURCES   := rtl constraints flow designs design.json Makefile mk scripts

# Small text views, committed under handoff/. The sign-off compares all but
# the manifest, whose GDS and SPEF sums carry their write dates.
HANDOFF_COMMITTED ?= handoff
HANDOFF_VIEWS     := vct/vct_slow.lib vct/vct_fast.lib vct/vct_typ.lib vct/vct.lef \
                     vct/vct_func.sdc vct/vct_shift.sdc \
                     vct/flat_timing_slow_func.rst vct/flat_timing_fast_func.rst \
                     manifest.txt

.PHONY: handoff handoff-files handoff-views abstract-check abstract-check-selftest

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

HANDOFF_CELL_DIR  := $(FLOW_HOME)/platforms/$(ORFS_PLATFORM)/lib
HANDOFF_SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_CELL_slow := sg13g2_stdcell_slow_1p08V_125C
HANDOFF_CELL_fast := sg13g2_stdcell_fast_1p32V_m40C
HANDOFF_CELL_typ  := sg13g2_stdcell_typ_1p20V_25C
HANDOFF_SRAM_slow := slow_1p08V_125C
HANDOFF_SRAM_fast := fast_1p32V_m55C
HANDOFF_SRAM_typ  := typ_1p20V_25C

handoff_cell_lib = $(HANDOFF_CELL_DIR)/$(HANDOFF_CELL_$(1)).lib
handoff_sram_lib = $(HANDOFF_SRAM_DIR)/RM_IHPSG13_$(2)_c2_bm_bist_$(HANDOFF_SRAM_$(1)).lib

# The top with its partitions as Liberty cells, the partition, and the top
# with the partition netlists
handoff_top_libs  = $(call handoff_cell_lib,$(1)) $(call handoff_sram_lib,$(1),2P_256x32) \
                    $(PART_SHIP_VIEWS)/vct_part_$(1).lib
handoff_part_libs = $(call handoff_cell_lib,$(1)) $(call handoff_sram_lib,$(1),1P_256x64)
handoff_flat_libs = $(call handoff_cell_lib,$(1)) $(call handoff_sram_lib,$(1),1P_256x64) \
                    $(call handoff_sram_lib,$(1),2P_256x32)

HANDOFF_FILES := $(addprefix $(HANDOFF_TOP)/,vct.gds vct.v vct_lvs.v vct.spef vct_slow.spef vct_fast.spef vct.lef \
                   $(foreach mode,$(HANDOFF_MODES),vct_$(mode).sdc) \
                   $(foreach corner,$(HANDOFF_CORNERS),vct_$(corner).lib) \
                   flat_timing_slow_func.rst flat_timing_fast_func.rst) \
                 $(addprefix $(HANDOFF_PART)/,vct_part.gds vct_part.v vct_part_lvs.v vct_part.spef \
                   vct_part_slow.spef vct_part_fast.spef vct_part.lef \
                   $(foreach mode,$(HANDOFF_MODES),vct_part_$(mode).sdc) \
                   $(foreach corner,$(HANDOFF_CORNERS),vct_part_$(corner).lib))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Every view is written again from the finished databases of both levels
handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) -f Makefile handoff-files
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) manifest --sources $(HANDOFF_SOURCES) --exclude work \
	    --notes $(HANDOFF_WORK)/gds.txt --notes $(HANDOFF_WORK)/lef.txt \
	    --note "$(HANDOFF_NETLIST_NOTE)" --note "$(HANDOFF_RC_NOTE)" --note "$(HANDOFF_LIBERTY_NOTE)" \
	    $(HANDOFF_DIR) $(HANDOFF_DIR)/manifest.txt
	ls -l $(HANDOFF_TOP) $(HANDOFF_PART)

handoff-files: $(HANDOFF_FILES) $(HANDOFF_WORK)/gds.txt $(HANDOFF_WORK)/lef.txt

# The small views go into the checkout, where the sign-off compares them
# with each new build
handoff-views:
	test -f $(HANDOFF_DIR)/manifest.txt
	for view in $(HANDOFF_VIEWS); do \
	    mkdir -p $(HANDOFF_COMMITTED)/$$(dirname $$view) && \
	    cp $(HANDOFF_DIR)/$$view $(HANDOFF_COMMITTED)/$$view || exit 1; \
	done

$(HANDOFF_WORK) $(HANDOFF_TOP) $(HANDOFF_PART):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The flow merges the partition's GDS into the top's (ADDITIONAL_GDS), so
# the top's GDS is checked to hold the partition's own layout
$(HANDOFF_TOP)/vct.gds: $(TOP_SHIP)/6_final.gds | $(HANDOFF_TOP)
	cp $< $@

$(HANDOFF_PART)/vct_part.gds: $(PART_SHIP)/6_final.gds | $(HANDOFF_PART)
	cp $< $@

$(HANDOFF_WORK)/gds.txt: $(HANDOFF_TOP)/vct.gds $(HANDOFF_PART)/vct_part.gds | $(HANDOFF_WORK)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) gds --top vct --part vct_part \
	    --block vct_part:4 --block RM_IHPSG13_2P_256x32_c2_bm_bist:2 $^ > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The timing netlist keeps the antenna diodes, which the flow's 6_final.v
# leaves out although the SPEF names them, and drops fill and decap cells.
# The LVS netlist keeps every cell and the supply pins.
HANDOFF_NETLIST_NOTE := The timing netlists vct.v and vct_part.v are written from the finished \
    databases without fill and decap cells. They keep the antenna diodes that the SPEF names, which \
    the flow's 6_final.v leaves out. The LVS netlists vct_lvs.v and vct_part_lvs.v hold every cell \
    and the supply pins.

HANDOFF_NETLISTS = openroad -no_init -exit -threads $(HANDOFF_THREADS) <(printf '%s\n' \
    'read_db $(1)' \
    'write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $(2).v' \
    'write_verilog -include_pwr_gnd $(2)_lvs.v') > $(HANDOFF_WORK)/$(notdir $(2))_netlists.log 2>&1 \
    || { tail -n 20 $(HANDOFF_WORK)/$(notdir $(2))_netlists.log; exit 1; }

$(HANDOFF_TOP)/vct.v $(HANDOFF_TOP)/vct_lvs.v &: $(TOP_SHIP)/6_final.odb | $(HANDOFF_TOP) $(HANDOFF_WORK)
	$(call HANDOFF_NETLISTS,$<,$(HANDOFF_TOP)/vct)

$(HANDOFF_PART)/vct_part.v $(HANDOFF_PART)/vct_part_lvs.v &: $(PART_SHIP)/6_final.odb | $(HANDOFF_PART) $(HANDOFF_WORK)
	$(call HANDOFF_NETLISTS,$<,$(HANDOFF_PART)/vct_part)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform has a single OpenRCX rule set. Each level's SPEF is the
# flow's one nominal extraction, and its slow and fast SPEF scale every
# capacitance of it as the sign-off does for those corners (1.12 and 0.88,
# resistance unchanged), so that the chip times the block's wires as its
# sign-off did
HANDOFF_RC_slow := 1.12
HANDOFF_RC_fast := 0.88
HANDOFF_RC_NOTE := Parasitics: the platform's OpenRCX rules (rcx_patterns.rules) hold a single \
    nominal model. vct.spef and vct_part.spef are the flow's one extraction of each level, and \
    vct_slow.spef, vct_fast.spef, vct_part_slow.spef and vct_part_fast.spef scale every capacitance \
    of it by $(HANDOFF_RC_slow) and $(HANDOFF_RC_fast), resistance unchanged, as the sign-off times \
    the slow and fast corners. The Liberty views, the lane tables and the flat timing reports \
    were written on the nominal SPEF.

$(HANDOFF_TOP)/vct.spef: $(TOP_SHIP)/6_final.spef | $(HANDOFF_TOP)
	cp $< $@

$(HANDOFF_PART)/vct_part.spef: $(PART_SHIP)/6_final.spef | $(HANDOFF_PART)
	cp $< $@

$(HANDOFF_TOP)/vct_%.spef: $(HANDOFF_TOP)/vct.spef $(HANDOFF_SCRIPT)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) spef --corner $* --factor $(HANDOFF_RC_$*) $< $@

$(HANDOFF_PART)/vct_part_%.spef: $(HANDOFF_PART)/vct_part.spef $(HANDOFF_SCRIPT)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) spef --corner $* --factor $(HANDOFF_RC_$*) $< $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each mode is read as the sign-off reads it, with the tree built and the
# parasitics in, at the slow and the fast corner in one session so that one
# reference register serves both. Each exception is logged with its source
# line, whose comment travels as its reason in the written file's header.
define HANDOFF_SDC_TCL
define_corners slow fast
foreach library $::env(HANDOFF_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(HANDOFF_FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set sdc_file [file normalize $::env(HANDOFF_SDC)]
set log [open $::env(HANDOFF_LOG) w]
proc log_exception {command operation} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::sdc_file} {
            puts $::log [list exception [dict get $frame line]]
            return
        }
    }
    error "exception outside $::sdc_file: $command"
}
foreach command {set_case_analysis set_disable_timing set_false_path set_multicycle_path
                 set_max_delay set_min_delay set_clock_groups} {
    trace add execution $command enter log_exception
}

set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $sdc_file
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $log "reference $clock $pin [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]"
}
close $log
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
endef

$(HANDOFF_WORK)/write_sdc.tcl: mk/handoff.mk | $(HANDOFF_WORK)
	$(file >$@,$(value HANDOFF_SDC_TCL))

# DESIGN, odb, SPEF, slow libraries, fast libraries
HANDOFF_SDC = HANDOFF_MODE=$* HANDOFF_SDC=constraints/$(1).sdc HANDOFF_ODB=$(2) HANDOFF_SPEF=$(3) \
    HANDOFF_SLOW_LIBS="$(4)" HANDOFF_FAST_LIBS="$(5)" \
    HANDOFF_OUT=$(HANDOFF_WORK)/$(1)_$*.sdc HANDOFF_LOG=$(HANDOFF_WORK)/$(1)_$*.exceptions \
    openroad -no_init -exit -threads $(HANDOFF_THREADS) $(HANDOFF_WORK)/write_sdc.tcl \
    > $(HANDOFF_WORK)/$(1)_$*_sdc.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(1)_$*_sdc.log; exit 1; }; \
    $(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) sdc --design $(1) --mode $* --source constraints/$(1).sdc \
    --log $(HANDOFF_WORK)/$(1)_$*.exceptions --sdc $(HANDOFF_WORK)/$(1)_$*.sdc $@

$(HANDOFF_TOP)/vct_%.sdc: constraints/vct.sdc $(HANDOFF_WORK)/write_sdc.tcl $(TOP_SHIP)/6_final.odb \
                          $(PART_VIEW_LIBS) | $(HANDOFF_TOP)
	$(call HANDOFF_SDC,vct,$(TOP_SHIP)/6_final.odb,$(TOP_SHIP)/6_final.spef,$(call handoff_top_libs,slow),$(call handoff_top_libs,fast))

$(HANDOFF_PART)/vct_part_%.sdc: constraints/vct_part.sdc $(HANDOFF_WORK)/write_sdc.tcl \
                                $(PART_SHIP)/6_final.odb | $(HANDOFF_PART)
	$(call HANDOFF_SDC,vct_part,$(PART_SHIP)/6_final.odb,$(PART_SHIP)/6_final.spef,$(call handoff_part_libs,slow),$(call handoff_part_libs,fast))

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------

# The top's Liberty is written from the flat netlists of both levels with
# their parasitics, one corner a session. Written by the flow from the
# partitions' own abstracts, it lost the partitions' input slew and showed
# the partitions' clock pins as the tree's sinks. The clocks come alone,
# with no mode, exception or derate, so that the view holds every arc of
# both modes and the chip applies its own case analysis and margins.
HANDOFF_LIBERTY_NOTE := Liberty: vct_slow.lib, vct_fast.lib and vct_typ.lib are written by OpenSTA \
    write_timing_model from the flat netlists and parasitics of both levels, one corner a session, with \
    the clocks alone. They carry no derate, and the forwarded clock ring_tx_fwd_clk keeps only its \
    inverted edges. The partition's views are those the top was built with.

define HANDOFF_LIBERTY_TCL
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_TOP_NETLIST)
read_verilog $::env(HANDOFF_PART_NETLIST)
link_design vct
set partitions [get_cells -filter "ref_name == vct_part"]
if {[llength $partitions] != 4} {
    error "found [llength $partitions] vct_part copies, expected 4"
}
read_spef $::env(HANDOFF_TOP_SPEF)
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(HANDOFF_PART_SPEF)
}

read_sdc $::env(HANDOFF_CLOCKS)
set_propagated_clock [all_clocks]
write_timing_model -library_name vct_$::env(HANDOFF_CORNER) -cell_name vct $::env(HANDOFF_OUT)
endef

$(HANDOFF_WORK)/write_liberty.tcl: mk/handoff.mk | $(HANDOFF_WORK)
	$(file >$@,$(value HANDOFF_LIBERTY_TCL))

# The functional clocks at their ports, as handed off
$(HANDOFF_WORK)/clocks.sdc: $(HANDOFF_TOP)/vct_func.sdc
	grep '^create_clock' $< > $@

$(HANDOFF_TOP)/vct_%.lib: $(HANDOFF_WORK)/write_liberty.tcl $(HANDOFF_WORK)/clocks.sdc \
                          $(FLAT_DIR)/vct.v $(FLAT_DIR)/vct_part.v
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_flat_libs,$*)" HANDOFF_CLOCKS=$(HANDOFF_WORK)/clocks.sdc \
	HANDOFF_TOP_NETLIST=$(FLAT_DIR)/vct.v HANDOFF_TOP_SPEF=$(TOP_SHIP)/6_final.spef \
	HANDOFF_PART_NETLIST=$(FLAT_DIR)/vct_part.v HANDOFF_PART_SPEF=$(PART_SHIP)/6_final.spef \
	HANDOFF_OUT=$(HANDOFF_WORK)/vct_$*.lib \
	    sta -no_init -exit -threads $(HANDOFF_THREADS) $< > $(HANDOFF_WORK)/vct_$*_lib.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/vct_$*_lib.log; exit 1; }
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) liberty --library vct_$* --cell vct --inverted-clock ring_tx_fwd_clk \
	    $(HANDOFF_WORK)/vct_$*.lib $@

# The tone index fields are six bits wide, so no register stores these
# write data bits and their ports have neither a load nor a wire
HANDOFF_UNUSED_INPUTS := cfg_wdata[22] cfg_wdata[23] cfg_wdata[30] cfg_wdata[31]

# The LEF as the flow writes it for an abstract: pins, supply pins and
# obstructions on every layer the layout occupies. Each signal pin then
# gets the antenna figures of its net in the routed database.
$(HANDOFF_TOP)/vct.lef: $(TOP_SHIP)/6_final.odb scripts/lef_antenna.tcl | $(HANDOFF_TOP) $(HANDOFF_WORK)
	openroad -no_init -exit -threads $(HANDOFF_THREADS) \
	    <(printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers %s\n' $< $(HANDOFF_WORK)/vct_no_antenna.lef) \
	    > $(HANDOFF_WORK)/vct_lef.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/vct_lef.log; exit 1; }
	ODB=$< LEF_IN=$(HANDOFF_WORK)/vct_no_antenna.lef LEF_OUT=$@ UNUSED_INPUTS="$(HANDOFF_UNUSED_INPUTS)" \
	    openroad -no_splash -no_init -exit -threads 1 scripts/lef_antenna.tcl

# The partition's views are the ones the top was built with
$(HANDOFF_PART)/vct_part_%.lib: $(PART_SHIP_VIEWS)/vct_part_%.lib | $(HANDOFF_PART)
	cp $< $@

$(HANDOFF_PART)/vct_part.lef: $(PART_LEF) | $(HANDOFF_PART)
	cp $< $@

$(HANDOFF_WORK)/lef.txt: $(HANDOFF_TOP)/vct.lef $(HANDOFF_PART)/vct_part.lef \
                         $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/vct_$(corner).lib $(HANDOFF_PART)/vct_part_$(corner).lib)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) lef --design vct \
	    $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF_TOP)/vct_$(corner).lib) $(HANDOFF_TOP)/vct.lef > $@.tmp \
	    || { cat $@.tmp; exit 1; }
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) lef --design vct_part \
	    $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF_PART)/vct_part_$(corner).lib) $(HANDOFF_PART)/vct_part.lef >> $@.tmp \
	    || { cat $@.tmp; exit 1; }
	mv $@.tmp $@
	cat $@

# ----------------------------------------------------------------------------
# Lane skew
# ----------------------------------------------------------------------------

# Flat timing's report of each corner, with the lane tables. A report that
# fails is handed off too, since it states its own verdict. Its time stamp
# and the build folder's path are taken out, so that the view changes only
# with the layout.
HANDOFF_FLAT_REPORTS := $(FLAT_DIR)/flat_timing_slow_func.rst $(FLAT_DIR)/flat_timing_fast_func.rst

# Flat timing's own reports stay after the hand-off
.SECONDARY: $(HANDOFF_FLAT_REPORTS)

$(FLAT_DIR)/flat_timing_%_func.rst: $(FLAT_DIR)/vct.v $(FLAT_DIR)/vct_part.v
	rm -f $@
	$(MAKE) -f Makefile flat-timing FLAT_CORNERS=$* FLAT_MODES=func || test -f $@

$(HANDOFF_TOP)/flat_timing_%_func.rst: $(FLAT_DIR)/flat_timing_%_func.rst | $(HANDOFF_TOP)
	sed -e 's/^\(\.\. Generated by [^,]*\), [0-9-]* [0-9:]* UTC\./\1./' \
	    -e 's#$(abspath $(BUILD))/#build/#g' -e 's#$(BUILD)/#build/#g' $< > $@
	grep -q '^Receive lanes' $@ && grep -q '^Transmit bits' $@

# ----------------------------------------------------------------------------
# Abstract against flat timing
# ----------------------------------------------------------------------------

# 20 ps, less than half the hold uncertainty of every clock (50 ps) and a
# twelfth of the lane budget (0.25 ns), so that no port's budget can turn on
# the difference between the abstract and the layout
ABSTRACT_DIR       := $(CHECKS_DIR)/abstract
ABSTRACT_CORNERS   ?= slow fast
ABSTRACT_TOLERANCE ?= 0.020

ABSTRACT_FLAT = OUT_DIR=$(ABSTRACT_DIR) TOP_NETLIST=$(FLAT_DIR)/vct.v TOP_SPEF=$(FLAT_TOP_SPEF) \
    PART_NETLIST=$(FLAT_DIR)/vct_part.v PART_SPEF=$(FLAT_PART_SPEF)

# Flat figures of both modes first, since each comparison reads both. One
# corner, mode and view a session; a session that hangs fails. The views
# are checked as they stand: they are written only where missing, never
# again because a script is newer, which would hide a stale view.
abstract-check: $(FLAT_DIR)/vct.v $(FLAT_DIR)/vct_part.v \
                | $(foreach corner,$(ABSTRACT_CORNERS),$(HANDOFF_TOP)/vct_$(corner).lib)
	mkdir -p $(ABSTRACT_DIR)
	status=0; \
	for corner in $(ABSTRACT_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        log=$(ABSTRACT_DIR)/flat_$${corner}_$$mode.log; \
	        CORNER=$$corner MODE=$$mode VIEW=flat $(ABSTRACT_FLAT) \
	            timeout 1800 sta -no_init -exit -threads $(HANDOFF_THREADS) scripts/abstract_check.tcl > $$log 2>&1 \
	            || status=1; \
	        echo "$$corner $$mode flat: $$(tail -n 1 $$log)"; \
	    done; \
	    for mode in $(HANDOFF_MODES); do \
	        log=$(ABSTRACT_DIR)/abstract_check_$${corner}_$$mode.log; \
	        CORNER=$$corner MODE=$$mode VIEW=abstract OUT_DIR=$(ABSTRACT_DIR) TOLERANCE=$(ABSTRACT_TOLERANCE) \
	        ABSTRACT_LIB=$(HANDOFF_TOP)/vct_$$corner.lib \
	            timeout 600 sta -no_init -exit -threads $(HANDOFF_THREADS) scripts/abstract_check.tcl > $$log 2>&1 \
	            || status=1; \
	        grep -E '^(WORST|INSERTION)' $$log; \
	        echo "$$corner $$mode: $$(tail -n 1 $$log)"; \
	    done; \
	done; \
	exit $$status

# The copy of the slow view has one arc moved by 50 ps, and the check must
# fail on that port and no other
ABSTRACT_SELFTEST := $(ABSTRACT_DIR)/selftest

abstract-check-selftest: | $(HANDOFF_TOP)/vct_slow.lib
	test -f $(ABSTRACT_DIR)/flat_slow_func.txt -a -f $(ABSTRACT_DIR)/flat_slow_shift.txt \
	    || $(MAKE) -f Makefile abstract-check ABSTRACT_CORNERS=slow
	mkdir -p $(ABSTRACT_SELFTEST)
	cp $(ABSTRACT_DIR)/flat_slow_func.txt $(ABSTRACT_DIR)/flat_slow_shift.txt $(ABSTRACT_DIR)/vct_wrapper.v \
	    $(ABSTRACT_SELFTEST)/
	awk 'index($$0, "pin(\"ring_rx_data[3]\")") {pin = 1} \
	     pin && /timing_type : setup_rising;/ {arc = 1} \
	     arc && /values\(/ {match($$0, /"[-0-9.]+"/); \
	         value = substr($$0, RSTART + 1, RLENGTH - 2); \
	         sub(/"[-0-9.]+"/, sprintf("\"%.5f\"", value + 0.050)); arc = 0; pin = 0; moved++} \
	     {print} END {exit moved != 1}' $(HANDOFF_TOP)/vct_slow.lib > $(ABSTRACT_SELFTEST)/vct_slow.lib
	CORNER=slow MODE=func VIEW=abstract OUT_DIR=$(ABSTRACT_SELFTEST) TOLERANCE=$(ABSTRACT_TOLERANCE) \
	ABSTRACT_LIB=$(ABSTRACT_SELFTEST)/vct_slow.lib \
	    timeout 600 sta -no_init -exit -threads $(HANDOFF_THREADS) scripts/abstract_check.tcl \
	    > $(ABSTRACT_SELFTEST)/selftest.log 2>&1; status=$$?; \
	grep '^FAIL\|^ABSTRACT CHECK' $(ABSTRACT_SELFTEST)/selftest.log; \
	test $$status -eq 1 && grep -q '^ABSTRACT CHECK FAIL: 1 of ' $(ABSTRACT_SELFTEST)/selftest.log \
	    && grep -q '^FAIL  ring_rx_data\[3\] setup' $(ABSTRACT_SELFTEST)/selftest.log
