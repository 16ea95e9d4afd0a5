# ============================================================
# config.mk  ORFS settings of the lku top level
# ============================================================

PROJECT_ROOT            := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR      = $(PROJECT_ROOT)/flow/top
export COMMON_FLOW_DIR   = $(PROJECT_ROOT)/flow/common

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
export PLATFORM          = asap7
export DESIGN_NAME       = lku
export DESIGN_NICKNAME   = lku

# A patched copy of the RTL can be built by pointing TOP_RTL_DIR at it.
TOP_RTL_DIR             ?= $(PROJECT_ROOT)/rtl
TILE_RTL                 = $(wildcard $(TOP_RTL_DIR)/lku_tile*.sv $(TOP_RTL_DIR)/lku_mul*.sv)
TOP_RTL                  = $(sort $(filter-out $(TILE_RTL),$(wildcard $(TOP_RTL_DIR)/*.sv)))
TOP_PACKAGES             = $(filter %_pkg.sv,$(TOP_RTL))
export VERILOG_FILES     = $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(TOP_RTL))
export SDC_FILE          = $(PROJECT_ROOT)/constraints/lku.sdc

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
TILE_ABSTRACT           ?= $(PROJECT_ROOT)/build/tile/abstract
SRAM_LEF                 = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB                 = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export TILE_LEF          = $(TILE_ABSTRACT)/lku_tile.lef
export ADDITIONAL_LEFS   = $(TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS   = $(TILE_ABSTRACT)/lku_tile_ss.lib $(SRAM_LIB)
# The flow writes the top's GDS with the tile's cell empty, and
# merge_tile_gds.py then draws it from the tile's own final GDS (top-final):
# the stock merge added the tile's copies of the standard cells and its via
# cells to the top's cells of the same names (top run 12).
export GDS_ALLOW_EMPTY   = fake.*|lku_tile

# ------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT; RVT stays loaded for
# the clock gate wrapper's ICGx1_ASAP7_75t_R and the port driver.
export ASAP7_USE_VT      = LVT RVT SLVT
export CORNER            = WC
export CORNERS           = ss ff
export SS_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/lku_tile_ss.lib $(SRAM_LIB)
export FF_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/lku_tile_ff.lib $(SRAM_LIB)
export TT_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/lku_tile_tt.lib $(SRAM_LIB)

# The platform assigns DONT_USE_CELLS after this file is read. DFFHQx4 has
# no scan twin.
override DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*
export DONT_USE_CELLS

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
export TOP_FLOORPLAN_FIGURES   = $(WORK_HOME)/floorplan/floorplan.tcl
-include $(WORK_HOME)/floorplan/floorplan.mk

export FOOTPRINT_TCL           = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL      = $(TOP_FLOW_DIR)/scan_swap.tcl
export PDN_TCL                 = $(TOP_FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE   = $(TOP_FLOW_DIR)/parasitics.tcl
# Rows stop two rows short of the tiles' pin edges, for pin access
export MACRO_ROWS_HALO_X       = 1.0
export MACRO_ROWS_HALO_Y       = 0.54
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
export PLACE_DENSITY           = 0.65
# The mouth stays within twice the legalizer's reach (500 sites, 27 um), so
# that a cell that repair puts in it finds a row. At 60 um, legalization
# failed on two cells in its middle (DPL-0036).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/spine_mouth.tcl
export TOP_MOUTH_LENGTH        = 48
export POST_GLOBAL_PLACE_TCL   = $(TOP_FLOW_DIR)/global_place.tcl
# With the grid's via stacks kept narrow, the placer's congestion estimate
# fell and it inflated cells by 12% instead of 24%: cells piled up at the
# mouth's east end and global routing overflowed there (283, and 1,224
# after repair, top trial 18). Stronger inflation spread them (43%, no
# overflow, top trial 21).
export GLOBAL_PLACEMENT_ARGS   = -routability_max_inflation_ratio 4 -routability_inflation_ratio_coef 5

# The top's own chains are the first scan ports; the tiles' chains pass
# straight through to the rest. The synchronizer's flops have no scan twin.
export TOP_SCAN_CHAINS         = 21
export TOP_SCAN_MAX_LENGTH     = 300
export TOP_SYNC_FIRST_STAGE    = *u_reset_sync.stage_n*
export TOP_SCAN_EXCLUDE        = *u_reset_sync.reset_sync_n*
export POST_DETAIL_PLACE_TCL   = $(TOP_FLOW_DIR)/detail_place.tcl
export SETUP_SLACK_MARGIN      = 0
# Detailed routing moves hold and slew away from the estimates that the
# repairs judge. At 10 ps of hold margin and none on slew, the routed top
# left 99 endpoints under the ECO's 10 ps at FF and 79 pins over its slew
# bar (release 1.1), and each buffer that the ECO put in routed the whole
# top again. The margins below leave room for that drift, so that the ECO
# only swaps threshold flavours.
export HOLD_SLACK_MARGIN       = 18
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
export PRE_CTS_TCL             = $(TOP_FLOW_DIR)/clock_prep.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(TOP_FLOW_DIR)/cts.tcl
export TOP_CTS_SDC             = $(SDC_FILE)
export TOP_TILE_CLOCK_SS       = $(TILE_ABSTRACT)/lku_tile_ss_clock.txt
export TOP_CLOCK_GATE_CELL     = ICGx4_ASAP7_75t_SL
# Tile clock trunk: large SLVT buffers about 140 um apart on wide wires,
# five buffers from the port to a tile pin
export TOP_TRUNK_BUFFER        = BUFx16f_ASAP7_75t_SL
export TOP_TRUNK_STAGE_UM      = 140
export TOP_TRUNK_NDR_SPACING   = M2:M5 *2 M6:M7 0.096
export TOP_TRUNK_NDR_WIDTH     = M6:M7 0.16
# Branch latency: one buffer is about 16 ps at SS
export TOP_LATENCY_BUFFER      = BUFx4f_ASAP7_75t_L
export TOP_LATENCY_STEP_PS     = 16
export TOP_LATENCY_TOLERANCE_PS = 8
export CTS_BUF_LIST            = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

# ------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW_DIR)/global_route.tcl
# A few overflowed cells at the spine's mouths are left to the detailed router
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The top's global route is a stage of its own (global_route_stage.tcl) that
# repairs on the global routes itself; the stock stage's repair stays off.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS     = 1
# The detailed route fell from 24,906 violations after its first pass to 97
# after its thirteenth, and then held at about 96 for each further pass of
# about five minutes (top run 12): shorts on M3 between signal wires and the
# grid's M2-to-M7 via stacks at the spine's west end. From the sixth pass
# on the router works on stubborn tiles, and its memory grew from 13.6 to
# 28.6 GB (peak 31.2 GB) while 14 violations became 3 (top development run
# of 30 December). The route stops after five passes, and the ECO routes
# the nets of what is left again with every other wire held.
export DETAILED_ROUTE_END_ITERATION = 5
# The static drop is judged at sign-off from the bumps, not from the flow's
# own estimate, which feeds every strap of the top layer.
export PWR_NETS_VOLTAGES       =
export GND_NETS_VOLTAGES       =
