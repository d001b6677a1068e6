# ============================================================================
# eco.mk  Release 1.1: the ECO on release 1.0's routed databases
# ============================================================================
#
# Each level's ECO starts from the final database of release 1.0, which the
# flow of flow.mk still builds unchanged, and writes the ORFS variant
# $(ECO_VARIANT) beside it. The stock finishing steps take the variant's
# 6_1_fill to 6_final, its reports and its GDS. The top's variant reads the
# partition's ECO views and merges the partition's ECO GDS.

ECO_VARIANT      := eco
PART_ECO_RESULTS := $(PART_WORK)/results/$(ORFS_PLATFORM)/vct_part/$(ECO_VARIANT)
PART_ECO_VIEWS   := $(PART_WORK)/views_$(ECO_VARIANT)
PART_ECO_LEF     := $(PART_ECO_RESULTS)/vct_part.lef
TOP_ECO_RESULTS  := $(TOP_WORK)/results/$(ORFS_PLATFORM)/vct/$(ECO_VARIANT)

# The release that the own checks and the hand-off read: 1.1, the ECO, or
# 1.0 with RELEASE=1.0. SHIP_RUN_level names each level's sign-off run.
RELEASE ?= 1.1
ifeq ($(RELEASE),1.0)
PART_SHIP          := $(PART_RESULTS)
PART_SHIP_VIEWS    := $(PART_VIEWS)
TOP_SHIP           := $(TOP_RESULTS)
SHIP_RUN_vct_part  := vct_part
SHIP_RUN_vct       := vct
else
PART_SHIP          := $(PART_ECO_RESULTS)
PART_SHIP_VIEWS    := $(PART_ECO_VIEWS)
TOP_SHIP           := $(TOP_ECO_RESULTS)
SHIP_RUN_vct_part  := vct_part_eco
SHIP_RUN_vct       := vct_eco
endif

PART_ECO_ORFS = $(PART_ORFS) FLOW_VARIANT=$(ECO_VARIANT)
TOP_ECO_ORFS  = $(TOP_ORFS) FLOW_VARIANT=$(ECO_VARIANT) \
                  PART_VIEWS=$(PART_ECO_VIEWS) PART_LEF=$(PART_ECO_LEF) \
                  ADDITIONAL_GDS="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(PART_ECO_RESULTS)/6_final.gds"

.PHONY: part-eco11 part-eco11-final part-eco11-views top-eco11 top-eco11-final eco11

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

$(PART_RESULTS)/6_final.odb:
	$(MAKE) -f Makefile part-final

part-eco11: $(PART_RESULTS)/6_final.odb
	rm -rf $(PART_ECO_RESULTS)
	mkdir -p $(PART_ECO_RESULTS)
	cp $(PART_RESULTS)/6_final.odb $(PART_ECO_RESULTS)/6_0_start.odb
	cp $(PART_RESULTS)/6_final.sdc $(PART_ECO_RESULTS)/6_0_start.sdc
	$(PART_ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/vct_part.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(MAKE) -f Makefile part-eco11-final

# The stock finishing step takes its constraints from 5_route.sdc, which
# the ECO passes through unchanged
part-eco11-final:
	test -f $(PART_ECO_RESULTS)/6_1_fill.odb
	cp $(PART_ECO_RESULTS)/6_1_fill.sdc $(PART_ECO_RESULTS)/5_route.sdc
	$(PART_ECO_ORFS) do-6_final.sdc do-6_report elapsed
	$(PART_ECO_ORFS) do-gds

# The partition's views for the top, written from the ECO database as
# part-views writes release 1.0's
part-eco11-views:
	$(MAKE) -f Makefile part-views PART_RESULTS=$(PART_ECO_RESULTS) \
	    PART_VIEWS=$(PART_ECO_VIEWS) PART_LEF=$(PART_ECO_LEF)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(TOP_RESULTS)/6_final.odb:
	$(MAKE) -f Makefile top-final

top-eco11: $(TOP_RESULTS)/6_final.odb
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_start.sdc
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(CURDIR)/eco/vct.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(MAKE) -f Makefile top-eco11-final

# The stock finishing step takes its constraints from 5_route.sdc, which
# the ECO passes through unchanged
top-eco11-final:
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report elapsed
	$(TOP_ECO_ORFS) do-gds

# Both levels in order: the top's ECO reads the partition's ECO views
eco11:
	$(MAKE) -f Makefile part-eco11
	$(MAKE) -f Makefile part-eco11-views
	$(MAKE) -f Makefile top-eco11
