# ============================================================
# top.mk  Make targets of the lku top-level flow
# ============================================================

TOP_DIR         := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT        := $(abspath $(TOP_DIR)/../..)
FLOW_HOME       ?= /opt/orfs/flow

TOP_WORK        ?= $(TOP_ROOT)/build/top
TOP_CORES       ?= 8
TOP_RESULTS      = $(TOP_WORK)/results/asap7/lku/base
TOP_LOGS         = $(TOP_WORK)/logs/asap7/lku/base
TILE_ABSTRACT   ?= $(TOP_ROOT)/build/tile/abstract
TILE_ROOT_GDS   ?= $(TOP_ROOT)/build/tile/results/asap7/lku_tile/eco/6_final.gds
PLATFORM_LEF     = $(FLOW_HOME)/platforms/asap7/lef

TOP_ORFS         = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
                   TILE_ABSTRACT=$(TILE_ABSTRACT)

.PHONY: top-synth top-floorplan top-place top-report top-route-trial top-cts top-grt top-route top-final top-eco top-eco-routed top-merge tile-budget \
        top-clean top-clean-synth top-clean-floorplan top-clean-place

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
top-synth:
	$(TOP_ORFS) synth

$(TOP_RESULTS)/1_2_yosys.v:
	$(TOP_ORFS) synth

# ------------------------------------------------------------
# Floorplan figures and bumps
# ------------------------------------------------------------
$(TOP_WORK)/floorplan/floorplan.mk: $(TOP_RESULTS)/1_2_yosys.v $(TILE_ABSTRACT)/lku_tile.lef $(TOP_DIR)/floorplan.py
	mkdir -p $(dir $@)
	python3 $(TOP_DIR)/floorplan.py --tile-lef $(TILE_ABSTRACT)/lku_tile.lef \
	  --sram-lef $(PLATFORM_LEF)/fakeregfile_128x64.lef --netlist $< \
	  --cell-lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) --out $(dir $@) \
	  | tee $(TOP_WORK)/floorplan/floorplan.txt

# Sign-off feeds the top's grid at these points (signoff/lku.toml includes
# the committed copy), so the flow stops when the built floorplan's bumps
# differ from it.
TOP_BUMPS_COMMITTED = $(TOP_ROOT)/signoff/lku_bumps.toml

$(TOP_WORK)/power/lku_bumps.toml: $(TOP_WORK)/floorplan/floorplan.mk $(TOP_DIR)/bumps.py
	python3 $(TOP_DIR)/bumps.py --figures $(TOP_WORK)/floorplan/floorplan.json --out $@
	cmp -s $@ $(TOP_BUMPS_COMMITTED) || { echo "bumps: $@ differs from $(TOP_BUMPS_COMMITTED); copy it there"; rm -f $@; exit 1; }

# ------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------
# ORFS does not see new floorplan figures, so a stale floorplan is cleaned first.
top-floorplan: $(TOP_WORK)/floorplan/floorplan.mk $(TOP_WORK)/power/lku_bumps.toml
	if [ $(TOP_WORK)/floorplan/floorplan.mk -nt $(TOP_RESULTS)/2_1_floorplan.odb ]; then $(TOP_ORFS) clean_floorplan; fi
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

# ------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------
top-cts: top-place
	$(TOP_ORFS) cts

# The stage is a script of its own, which make cannot date, so it is run
# only when the clock tree's database is newer than its own.
top-grt: top-cts
	if [ ! $(TOP_RESULTS)/5_1_grt.odb -nt $(TOP_RESULTS)/4_cts.odb ]; then \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/global_route_stage.tcl RUN_LOG_NAME_STEM=5_1_grt; fi

top-route: top-grt
	$(TOP_ORFS) finish

# The last fixes go in as a scripted ECO on the routed database, written as
# the flow variant eco, whose 6_final files are the top's hand-off.
TOP_FINAL        = $(TOP_WORK)/results/asap7/lku/eco
TOP_ECO          = $(TOP_ORFS) FLOW_VARIANT=eco

# The top's ECO repairs slew on the extracted wires, puts in hold buffers
# (checked at FF) and swaps thresholds on setup paths (checked at SS), and
# routes its new cells incrementally.
TOP_ECO_HOLD_MARGIN   ?= 10
TOP_ECO_REPAIR_DESIGN ?= 1

# The ECO runs twice. Its route moves the nets of new and moved cells and
# their neighbours after the slew repair has judged them: in the top run of
# 27 December (flow of 0384b87) the port net of scan_in[96] went from 217.5
# to 322.1 ps at its buffer, and the net of _33365_ from 320.0 to 321.3 ps,
# over the 320 ps limit. The second pass works on the first pass's
# extraction and mends only what is over its bars: drivers within 3% of the
# slew limit go a flavour faster, a pin still over the limit less 1% gets a
# buffer, an endpoint under 2 ps of hold slack a delay buffer. A buffer
# means routing its nets again; where none is needed the routing stands and
# the pass takes minutes.
TOP_ECO_COMMON = ECO_SDC=$(TOP_ROOT)/constraints/lku.sdc \
	  ECO_PORT_BUFFER=BUFx2_ASAP7_75t_L ECO_SETUP_MARGIN=5 \
	  ECO_REPAIR_DESIGN=$(TOP_ECO_REPAIR_DESIGN) ECO_SWAP_ROUNDS=5 ECO_SWAP_PATHS=50 \
	  ECO_SLEW_LIMIT_PS=320 ECO_SLEW_SWAP_MARGIN=3
# New cells are routed locally, with every other wire held, in at most six
# rounds (flow/common/eco_rounds.tcl); the first pass also routes the nets
# of the detailed route's leftover violations, behind keep-outs where they
# met a supply net or a tile above M2. Each round routes only the nets of
# the violations that the round before left, with the held nets that they
# name, and its router stops after eight passes. Held nets more than 15 um
# from every routed net's pins are held without their shapes; on 40 nets
# that changed neither the violations nor the first pass's 10 minutes, and
# a round of 6 nets took under 3 minutes for its first pass (not measured
# without it).
# In the top's development run 3 (the routed database of run 2), the first
# round's 53 nets came to 2 violations in 36 minutes and the second round
# to none, but the rule check then found 16 violations against held
# wires; M2 keep-outs beside two nets' pins made the later rounds fail, so
# keep-outs now stay off M1 and M2 (from that point, two more rounds then
# left no violation on a routed net, in a probe).
TOP_ECO_LOCAL  = ECO_LOCAL_ROUTE_ROUNDS=6 ECO_ROUTE_END_ITER=8 ECO_CHECK_STRIP_UM=100 ECO_ROUTING_LAYERS=M2-M7 \
	  ECO_ROUTE_FAR_UM=15
TOP_ECO_PASS1  = $(TOP_ECO_COMMON) $(TOP_ECO_LOCAL) ECO_LOCAL_STEM=eco_local \
	  ECO_SOURCE_DRC=$(TOP_WORK)/reports/asap7/lku/base/5_route_drc.rpt \
	  ECO_SLEW_MARGIN=10 ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN)
TOP_ECO_PASS2  = $(TOP_ECO_COMMON) $(TOP_ECO_LOCAL) ECO_LOCAL_STEM=eco_2_local ECO_SLEW_MARGIN=1 ECO_HOLD_MARGIN=2

top-final: top-eco
	$(TOP_MERGE)

# Two ECO passes, then the GDS with the tile's cell left empty for the merge
define top_eco_steps
	mkdir -p $(TOP_FINAL)
	$(TOP_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE=$(TOP_RESULTS) $(TOP_ECO_PASS1)
	$(TOP_ECO) do-6_report
	$(TOP_ECO) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco_2 \
	  ECO_SOURCE=$(TOP_FINAL) $(TOP_ECO_PASS2)
	$(TOP_ECO) do-6_report
	$(TOP_ECO) do-gds
endef

top-eco: top-route
	$(top_eco_steps)

# The ECO alone, on the routed database as it stands. make signoff routes the
# top on the tile's budget and runs the ECO on the new tile's views. Given a LEF newer than the floorplan, top-eco's prerequisites
# would build the top again from its floorplan.
# The ECO times the tiles with the Liberty views under TILE_ABSTRACT, but
# keeps the tile master that the routed database holds, which the floorplan
# read from the committed LEF. The top's sign-off (check rebuilt) fails when
# the new tile's LEF differs from that one.
top-eco-routed:
	$(top_eco_steps)

# The top's budget for the tile: the Liberty views in flow/top/tile_budget,
# written by make tile-views on the tile that the current tile RTL and flow
# build, and release 1.1's LEF with its obstructions over the outline, as
# every tile LEF now has them. The top's own repairs then meet the new
# tile's boundary timing, so its ECO finds no hold or slew to buffer. The
# committed budget LEF is what the top's sign-off holds the new tile's
# against (check rebuilt), so the flow stops when they differ.
TILE_BUDGET = $(TOP_ROOT)/build/tile_budget
TILE_BUDGET_VIEWS = $(TOP_DIR)/tile_budget

tile-budget:
	mkdir -p $(TILE_BUDGET)
	cp $(TILE_BUDGET_VIEWS)/*.lib $(TILE_BUDGET_VIEWS)/*.txt $(TILE_BUDGET)/
	cp $(TOP_ROOT)/eco/release-1.1/lku_tile/lku_tile.lef $(TILE_BUDGET)/
	python3 $(TOP_ROOT)/flow/common/lef_outline_obs.py $(TILE_BUDGET)/lku_tile.lef
	cmp $(TILE_BUDGET)/lku_tile.lef $(TOP_ROOT)/flow/top/tile_budget.lef || \
	  { echo "tile-budget: $(TILE_BUDGET)/lku_tile.lef differs from flow/top/tile_budget.lef"; exit 1; }

TOP_MERGE = $${PYTHON_EXE:-python3} $(TOP_DIR)/merge_tile_gds.py $(TOP_FINAL)/6_1_merged.gds \
	  $(TILE_ROOT_GDS) $(TOP_FINAL)/6_final.gds

top-merge:
	$(TOP_MERGE)

# ------------------------------------------------------------
# Reports at placement
# ------------------------------------------------------------
top-report:
	for corner in ss ff; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/report_place.tcl RUN_LOG_NAME_STEM=report_place_$$corner \
	    CORNERS=$$corner || exit 1; \
	done

top-route-trial:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/route_trial.tcl RUN_LOG_NAME_STEM=route_trial

# ------------------------------------------------------------
# Clean
# ------------------------------------------------------------
top-clean-synth:
	$(TOP_ORFS) clean_synth

top-clean-floorplan:
	$(TOP_ORFS) clean_floorplan
	rm -rf $(TOP_WORK)/floorplan $(TOP_WORK)/power

top-clean-place:
	$(TOP_ORFS) clean_place

top-clean:
	rm -rf $(TOP_WORK)
