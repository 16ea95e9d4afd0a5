# ============================================================
# config.mk  ORFS settings of the lku_tile hardened tile
# ============================================================

PROJECT_ROOT            := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TILE_FLOW_DIR     = $(PROJECT_ROOT)/flow/tile
export COMMON_FLOW_DIR   = $(PROJECT_ROOT)/flow/common

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
export PLATFORM          = asap7
export DESIGN_NAME       = lku_tile
export DESIGN_NICKNAME   = lku_tile

# A frozen copy of the RTL can be built by pointing TILE_RTL_DIR at it.
TILE_RTL_DIR            ?= $(PROJECT_ROOT)/rtl
TILE_RTL                 = $(sort $(wildcard $(TILE_RTL_DIR)/lku_tile*.sv $(TILE_RTL_DIR)/lku_mul*.sv))
TILE_PACKAGES            = $(filter %_pkg.sv,$(TILE_RTL))
export VERILOG_FILES     = $(TILE_PACKAGES) $(filter-out $(TILE_PACKAGES),$(TILE_RTL)) \
                           $(TILE_RTL_DIR)/lku_clock_gate.sv
export SDC_FILE          = $(PROJECT_ROOT)/constraints/lku_tile.sdc

# ------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------
# RVT stays loaded for the clock gate wrapper's ICGx1_ASAP7_75t_R and the
# port driver; LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = ss ff
export SS_LIB_FILES      = $(WC_NLDM_LIB_FILES)
export FF_LIB_FILES      = $(BC_NLDM_LIB_FILES)
export TT_LIB_FILES      = $(TC_NLDM_LIB_FILES)

# The platform assigns DONT_USE_CELLS after this file is read. DFFHQx4 has no
# scan twin, and scan flops must stay free for sizing after the swap.
override DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*
export DONT_USE_CELLS

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
# Hierarchy is kept so that multiplier cells carry their instance names
# for the column fences.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
# The multiplier alone missed 1.0 GHz at placement with the stock adder map
# and ABC inside synth (-0.08 ps), and met it with both off (+278 ps).
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000
# The window store banks are flop arrays by design, the largest 6,944 bits.
export SYNTH_MEMORY_MAX_BITS   = 8192

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
TILE_FLOORPLAN_MK        = $(WORK_HOME)/floorplan/lku_tile.mk
-include $(TILE_FLOORPLAN_MK)

export FOOTPRINT_TCL           = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL      = $(TILE_FLOW_DIR)/floorplan.tcl
export TILE_MULTIPLIER_PATTERN = ^(.*u_mul)/
export TILE_MULTIPLIER_DENSITY = 0.50
export PDN_TCL                 = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL            = $(TILE_FLOW_DIR)/pdn_check.tcl
export IO_PLACER_V             = M5
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6
export LAYER_PARASITICS_FILE   = $(TILE_FLOW_DIR)/parasitics.tcl

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
export PLACE_DENSITY           = 0.60
export POST_GLOBAL_PLACE_TCL   = $(TILE_FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL         = $(TILE_FLOW_DIR)/resize.tcl
export TILE_SCAN_MAX_LENGTH    = 300
export TILE_SYNC_FIRST_STAGE   = *reset_sync*stage_n*
export SETUP_SLACK_MARGIN      = 0
# Hold inside the tile reads a few ps worse in flat timing than alone, so
# the tile's ECO holds 6 ps (tile.mk, tile-final). Detailed routing took
# about 6 ps more off the worst hold path: with a margin of 10 here the
# routed tile had +3.99 ps at FF, and the ECO's 3 hold buffers made the
# router route the whole tile again, about 100 minutes (development run
# of 0f4ce22, runs/release-1.3.rst). The margin allows for both, so that
# the ECO can keep the routing and swap threshold flavours only.
export HOLD_SLACK_MARGIN       = 16

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
export PRE_CTS_TCL             = $(TILE_FLOW_DIR)/clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(TILE_FLOW_DIR)/cts.tcl
export TILE_CTS_SDC            = $(SDC_FILE)
# SLVT buffers and gates: the tree's mean arrival fell from 346.6 to 269.0 ps
# at placement with the same clustering (tile trials of the clock change).
export CTS_BUF_LIST            = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export TILE_CLOCK_GATE_CELL    = ICGx4_ASAP7_75t_SL

# ------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------
export SKIP_REPORT_METRICS     = 1
# The static drop is judged at sign-off from the bumps, not from the flow's
# own estimate, which feeds every strap of the top layer.
export PWR_NETS_VOLTAGES       =
export GND_NETS_VOLTAGES       =
