# ============================================================================
# config.mk  ORFS settings of the vct top level
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW     := $(PROJECT_ROOT)/flow/vct
COMMON_FLOW  := $(PROJECT_ROOT)/flow/common
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_2P      := RM_IHPSG13_2P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = vct
export DESIGN_NICKNAME = vct
export PLATFORM        = ihp-sg13g2

# The partition is hardened on its own. Synthesis reads its RTL for the
# hierarchy check and then keeps it as a black box; the abstract of its
# block stands in from the floorplan on.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
                         vct_sync.v \
                         vct_reset_sync.v \
                         vct_clock_gate.v \
                         vct_clock_forward.v \
                         vct_sram_256x64.v \
                         vct_sram_256x32_2clk.v \
                         vct_part_lane.v \
                         vct_part_bank.v \
                         vct_part_ctrl.v \
                         vct_part.v \
                         vct_chan_stage.v \
                         vct_err_rx.v \
                         vct_regs.v \
                         vct_merge.v \
                         vct_xchg.v \
                         vct_txq.v \
                         vct_drop.v \
                         vct_ring_rx.v \
                         vct_ring_tx.v \
                         vct.v)
export SYNTH_BLACKBOXES = vct_part
export SDC_FILE         = $(PROJECT_ROOT)/constraints/vct.sdc

# ----------------------------------------------------------------------------
# Corners and macros
# ----------------------------------------------------------------------------

# The partition's SRAM view is read by synthesis only, to resolve the
# partition's RTL before it becomes a black box

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
SRAM_1P              := RM_IHPSG13_1P_256x64_c2_bm_bist
export LIB_FILES      = $(SLOW_LIB_FILES) $(SRAM_VIEWS)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_2P).lef
export ADDITIONAL_GDS  = $(SRAM_VIEWS)/gds/$(SRAM_2P).gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7076
export REMOVE_ABC_BUFFERS     = 1

# ----------------------------------------------------------------------------
# Floorplan, placement and tree
# ----------------------------------------------------------------------------

# Routing reaches TopMetal2 only with the supply straps
export MAKE_TRACKS        = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL      = $(COMMON_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export MACRO_PLACE_HALO   = 10 10
export TAPCELL_TCL        = $(COMMON_FLOW)/rows.tcl

export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES = 4
