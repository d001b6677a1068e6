# ============================================================================
# flow.mk  ORFS runs of the partition and the top
# ============================================================================

BUILD        ?= build
FLOW_BUILD   := $(abspath $(BUILD))/flow
ORFS_PLATFORM := ihp-sg13g2

# Each level runs on its own four cores, so both fit in eight
PART_CPUS ?= 0-3
TOP_CPUS  ?= 4-7

PART_WORK    := $(FLOW_BUILD)/vct_part
PART_RESULTS := $(PART_WORK)/results/$(ORFS_PLATFORM)/vct_part/base
TOP_WORK     := $(FLOW_BUILD)/vct
TOP_RESULTS  := $(TOP_WORK)/results/$(ORFS_PLATFORM)/vct/base

PART_SYNTH_V    := $(PART_RESULTS)/1_2_yosys.v
PART_PLACED_ODB := $(PART_RESULTS)/3_place.odb
TOP_SYNTH_V     := $(TOP_RESULTS)/1_2_yosys.v

PART_ORFS = taskset -c $(PART_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(CURDIR)/flow/vct_part/config.mk \
              PROJECT_ROOT=$(CURDIR) WORK_HOME=$(PART_WORK)
TOP_ORFS  = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(CURDIR)/flow/vct/config.mk \
              PROJECT_ROOT=$(CURDIR) WORK_HOME=$(TOP_WORK)

FLOORPLAN_CHECK = ODB=$(PART_PLACED_ODB) openroad -no_init -exit -threads 1 \
                    -log $(PART_WORK)/check_floorplan.log \
                    scripts/check_floorplan.tcl

.PHONY: part-synth part-floorplan part-place part-cts part-image
.PHONY: top-synth flow-clean

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

part-synth:
	$(PART_ORFS) synth

# ORFS does not track the hook scripts, so each stage starts clean
part-floorplan: part-synth
	$(PART_ORFS) clean_floorplan
	$(PART_ORFS) floorplan

part-place: part-floorplan
	$(PART_ORFS) clean_place
	$(PART_ORFS) place

part-cts: part-place
	$(PART_ORFS) clean_cts
	$(PART_ORFS) cts

# Layout picture of the last placement: DEF from OpenROAD, drawn by KLayout
PART_IMAGE_LEFS = $(FLOW_HOME)/platforms/$(ORFS_PLATFORM)/lef/sg13g2_tech.lef \
                  $(FLOW_HOME)/platforms/$(ORFS_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

part-image:
	ODB=$(PART_PLACED_ODB) DEF=$(PART_WORK)/vct_part_place.def \
	  openroad -no_init -exit -threads 1 flow/common/image.tcl
	klayout -zz -rd def_file=$(PART_WORK)/vct_part_place.def \
	  -rd lef_files="$(PART_IMAGE_LEFS)" \
	  -rd layers=$(FLOW_HOME)/platforms/$(ORFS_PLATFORM)/sg13g2.lyp \
	  -rd image=$(PART_WORK)/vct_part_place.png -r flow/common/image.py

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top stops at the Yosys netlist until the partition's abstract exists
top-synth:
	$(TOP_ORFS) $(TOP_SYNTH_V)

flow-clean:
	rm -rf $(PART_WORK) $(TOP_WORK)
