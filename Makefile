# ============================================================
# Makefile  Build, test and sign-off of Tahr-LKU
# ============================================================

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME   ?= /opt/orfs/flow
OPENROAD    ?= openroad

include flow/tile/tile.mk
include flow/top/top.mk
include scripts/simulation.mk
include scripts/timing.mk
include scripts/power.mk

TILE_DB_GP   = build/tile_ci/results/asap7/lku_tile/base/3_3_place_gp.odb
TILE_DB_PL   = build/tile/results/asap7/lku_tile/base/3_place.odb
TOP_DB_PL    = build/top/results/asap7/lku/base/3_place.odb

.PHONY: ci test model-test unit-test function mutants views tile-views top-views view-parasitics views-list signoff pictures \
        floorplan-check-tile floorplan-check-top floorplan-check-bad-inputs floorplan-check-bad-inputs-tile \
        floorplan-check-tile-routed floorplan-check-top-routed \
        place signoff-early

# ------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------
ci:
	bash scripts/ci.sh

test: ci

model-test:
	cd model && python3 -m pytest -q

unit-test:
	bash tb/unit/run.sh

function:
	signoff run signoff/lku_tile.toml --only lock,design,bench --out build/signoff/tile_function
	signoff run signoff/lku.toml --only lock,design,bench --out build/signoff/top_function

mutants:
	signoff run signoff/lku_tile.toml --only mutants --out build/signoff/tile_mutants
	signoff run signoff/lku.toml --only mutants --out build/signoff/top_mutants

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------
# Each Liberty view is written in three steps for each corner, in sessions
# with that corner alone:
#   1. write_timing_model on the level's final database (flow/common/views.tcl),
#      from the flow's constraints without set_driving_cell, into
#      build/views_work/LEVEL/raw/; the same session writes the LEF, the
#      mean flop arrival and the hand-off constraints;
#   2. scripts/view_ports.tcl measures each port bit's margins and arrivals
#      on the level's routed netlist with its extracted parasitics (the top's
#      with the tiles' netlists and parasitics in place);
#   3. scripts/view_fold.py writes the measured figures into the raw view:
#      derated setup and hold arcs over the clock pin's and the input's
#      transition, and a late and an early clock-to-output arc for each
#      output over the clock pin's transition and the load.
# The tile's views also feed the top's flow and sign-off.
VIEW_DIR      ?= build/views
VIEW_WORK     ?= build/views_work
VIEW_THREADS  ?= 4
TOP_VIEW_JOBS ?= 2
VIEW_PERIOD_PS = 1000
# The measurement's grid: the clock pin's transition (the top's tree gives
# the tiles' clock pins 19 to 28 ps at SS) and the inputs' transition (up to
# 370 ps at the tiles' inputs in the top); the two output loads at which the
# clock-to-output tables are placed and tilted (their load axis is
# write_timing_model's); and the sign-off's derates, as in the constraints.
VIEW_CLOCK_SLEWS_PS = 5 25 60
VIEW_INPUT_SLEWS_PS = 5 20 50 100 200 400
VIEW_LOAD_FF        = 4
VIEW_LOAD2_FF       = 24
VIEW_DERATE_EARLY   = 0.95
VIEW_DERATE_LATE    = 1.05
TILE_INSTANCES     = u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7

upper = $(shell echo $(1) | tr a-z A-Z)

# $(1) level, $(2) its ECO make command, $(3) its flow SDC, $(4) its final
# results, $(5) the netlists (the level's first), $(6) instance=SPEF pairs,
# $(7) corners measured side by side (each flat session of the top takes up
# to 13 GB)
define write_views
	mkdir -p $(VIEW_DIR)/$(1) $(VIEW_WORK)/$(1)/raw
	sed '/set_driving_cell/d' $(3) > $(VIEW_DIR)/$(1)/$(1).sdc
	for corner in ss ff tt; do \
	  $(2) run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_DIR=$(ROOT)/$(VIEW_DIR)/$(1) VIEW_RAW_DIR=$(ROOT)/$(VIEW_WORK)/$(1)/raw \
	    VIEW_SDC=$(ROOT)/$(VIEW_DIR)/$(1)/$(1).sdc \
	    VIEW_HANDOFF_SDCS="$(addprefix $(ROOT)/,$(3) $(subst .sdc,_func.sdc,$(3)) $(subst .sdc,_shift.sdc,$(3)))" || exit 1; \
	done
	printf '%s\n' ss ff tt | \
	  VIEW_LIBERTY_SS="$(strip $(call timing_liberty,SS))" VIEW_LIBERTY_FF="$(strip $(call timing_liberty,FF))" \
	  VIEW_LIBERTY_TT="$(strip $(call timing_liberty,TT))" VIEW_WORK_LEVEL=$(VIEW_WORK)/$(1) \
	  VIEW_DIR_LEVEL=$(VIEW_DIR)/$(1) VIEW_THREADS=$(VIEW_THREADS) STA=$(STA) PYTHON=$(PYTHON) \
	  VP_DESIGN=$(1) VP_NETLISTS="$(5)" VP_SPEF=$(4)/6_final.spef VP_INSTANCE_SPEFS="$(6)" VP_CLOCK=clk \
	  VP_PERIOD_PS=$(VIEW_PERIOD_PS) VP_CLOCK_SLEWS_PS="$(VIEW_CLOCK_SLEWS_PS)" \
	  VP_INPUT_SLEWS_PS="$(VIEW_INPUT_SLEWS_PS)" VP_LOAD_FF=$(VIEW_LOAD_FF) VP_LOAD2_FF=$(VIEW_LOAD2_FF) \
	  VP_DERATE_EARLY=$(VIEW_DERATE_EARLY) VP_DERATE_LATE=$(VIEW_DERATE_LATE) \
	  xargs -P $(7) -I{} bash flow/common/view_corner.sh {}
	cp $(4)/6_final.gds $(4)/6_final.v $(4)/6_final.spef $(VIEW_DIR)/$(1)/
endef

tile-views: $(foreach corner,SS FF TT,$(call timing_liberty,$(corner)))
	$(call write_views,lku_tile,$(TILE_ECO),constraints/lku_tile.sdc,$(TILE_FINAL),$(TILE_FINAL)/6_final.v,,3)
	mkdir -p $(TILE_ABSTRACT)
	cp $(VIEW_DIR)/lku_tile/lku_tile.lef $(VIEW_DIR)/lku_tile/lku_tile_*.lib $(VIEW_DIR)/lku_tile/lku_tile_*_clock.txt $(TILE_ABSTRACT)/

top-views: $(foreach corner,SS FF TT,$(call timing_liberty,$(corner)))
	$(call write_views,lku,$(TOP_ECO),constraints/lku.sdc,$(TOP_FINAL),$(TOP_FINAL)/6_final.v $(TILE_FINAL)/6_final.v,$(foreach tile,$(TILE_INSTANCES),$(tile)=$(TILE_FINAL)/6_final.spef),$(TOP_VIEW_JOBS))

views: tile-views top-views

# The hand-off SPEF of each corner is the sign-off's own extraction of that
# corner, taken once the level's sign-off has run.
VIEW_SIGNOFF_TILE ?= build/signoff/lku_tile
VIEW_SIGNOFF_TOP  ?= build/signoff/lku
view-parasitics:
	for level in lku_tile:$(VIEW_SIGNOFF_TILE) lku:$(VIEW_SIGNOFF_TOP); do \
	  name=$${level%%:*}; \
	  for corner in SS FF TT; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    cp $${level#*:}/parasitics/$$corner.spef $(VIEW_DIR)/$$name/$${name}_$$lower.spef || exit 1; \
	  done; \
	done

# The list of the views with sizes and digests, for the run record
VIEWS_LIST ?= runs/views-list.txt
views-list:
	$(PYTHON) scripts/views_list.py --views $(VIEW_DIR) --levels lku_tile lku --out $(VIEWS_LIST) $(VIEWS_LIST_ARGS)

# ------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------
# The pictures in runs/ are generated from each level's final database. The
# top's clock trunk is found by the name prefix of its buffers.
TRUNK_PREFIX   ?= tile_clock_

pictures:
	$(OPENROAD) -python -exit scripts/layout_picture.py --odb $(TILE_FINAL)/6_final.odb \
	  --out runs/tile_route.png
	$(OPENROAD) -python -exit scripts/layout_picture.py --odb $(TOP_FINAL)/6_final.odb \
	  --out runs/top_route.png --trunk-prefix $(TRUNK_PREFIX)

# ------------------------------------------------------------
# Full sign-off from a clean checkout
# ------------------------------------------------------------
signoff:
	bash scripts/signoff.sh

# ------------------------------------------------------------
# Floorplan and scan rules
# ------------------------------------------------------------
floorplan-check-tile:
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py -- --level tile --odb $(TILE_DB_GP) --config flow/tile/config.mk

floorplan-check-top:
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py -- --level top --odb $(TOP_DB_PL) --config flow/top/config.mk

floorplan-check-tile-routed:
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py -- --level tile --odb $(TILE_FINAL)/6_final.odb --config flow/tile/config.mk

floorplan-check-top-routed:
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py -- --level top --odb $(TOP_FINAL)/6_final.odb --config flow/top/config.mk

floorplan-check-bad-inputs:
	bash tests/floorplan/run_bad_inputs.sh

floorplan-check-bad-inputs-tile:
	FLOORPLAN_LEVELS=tile TILE_ODB=$(ROOT)/$(TILE_DB_GP) bash tests/floorplan/run_bad_inputs.sh

# ------------------------------------------------------------
# Both levels through placement
# ------------------------------------------------------------
place: tile-place tile-report tile-abstract top-place top-report

signoff-early:
	signoff run signoff/lku_tile.toml --early $(TILE_DB_PL) --out build/signoff/tile_early
	signoff run signoff/lku.toml --early $(TOP_DB_PL) --out build/signoff/top_early
