# ============================================================================
# handoff.mk  Views for chip integration
# ============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typ
TOP_TYP_LIBS    = $(FLOW_HOME)/platforms/$(ORFS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                  $(PART_VIEWS)/vct_part_typ.lib

.PHONY: handoff

# Both levels' GDS, netlist, SPEF and SDC, the partition's abstract, the
# top's abstract written one corner a session from a copy of its finished
# database, and the per-lane skew table of flat timing at both corners
handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/vct_part $(HANDOFF_DIR)/vct/work
	cp $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.v $(PART_RESULTS)/6_final.spef \
	   $(PART_LEF) $(PART_VIEW_LIBS) constraints/vct_part.sdc $(HANDOFF_DIR)/vct_part/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
	   $(TOP_RESULTS)/6_final.odb constraints/vct.sdc $(HANDOFF_DIR)/vct/
	grep -v '^set_driving_cell' $(TOP_RESULTS)/6_final.sdc > $(HANDOFF_DIR)/vct/6_final.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(TOP_ORFS) WORK_HOME=$(abspath $(HANDOFF_DIR))/vct/work RESULTS_DIR=$(abspath $(HANDOFF_DIR))/vct \
	    ABSTRACT_SOURCE=6_final CORNERS=$$corner TYP_LIB_FILES="$(TOP_TYP_LIBS)" \
	    do-generate_abstract || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  sed -i "s/^library (vct)/library (vct_$$corner)/" $(HANDOFF_DIR)/vct/vct_$$corner.lib; \
	done
	rm -rf $(HANDOFF_DIR)/vct/work $(HANDOFF_DIR)/vct/6_final.odb
	cp $(FLAT_DIR)/flat_timing_slow_func.rst $(FLAT_DIR)/flat_timing_fast_func.rst $(HANDOFF_DIR)/vct/
	ls -l $(HANDOFF_DIR)/vct_part $(HANDOFF_DIR)/vct
