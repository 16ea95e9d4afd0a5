# ============================================================
# timing.mk  Flat timing and clock arrival window targets
# ============================================================

TOP_SIGNOFF_OUT     ?= build/signoff/lku
TILE_SIGNOFF_OUT    ?= build/signoff/lku_tile
TIMING_WORK         ?= build/timing_dev
TIMING_LIBERTY      ?= $(TIMING_WORK)/liberty
TIMING_SDC_DIR      ?= constraints
FLAT_TIMING_REPORT  ?= $(TIMING_WORK)/flat_timing.rpt
CLOCK_WINDOW_REPORT ?= $(TIMING_WORK)/clock_window.rpt
TIMING_MODES        ?= func shift
TIMING_CORNERS      ?= SS FF
TIMING_THREADS      ?= 4
TIMING_PATHS        ?= 10
TIMING_BOUNDARY_PATHS ?= 5
CLOCK_WINDOW_PS     ?= 100
CLOCK_INSERTION_PS  ?= 600
FLOW_HOME           ?= /opt/orfs/flow
STA                 ?= sta
OPENROAD            ?= openroad
PYTHON              ?= python3

TIMING_TILES         = u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
TIMING_MACROS        = fakeregfile_128x64
TIMING_PHYSICAL      = TAPCELL_* FILLER* DECAP*
TIMING_VTS           = LVT RVT SLVT
TIMING_NLDM          = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TIMING_SRAM_LIB      = $(TIMING_NLDM)/fakeregfile_128x64.lib
TIMING_SCRIPTS       = scripts/flat_timing.tcl scripts/clock_window.tcl
TIMING_SUMMARY       = $(PYTHON) scripts/timing_summary.py

.PHONY: flat-timing clock-window timing-bad-inputs timing-dev-views timing-inputs-changed

# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------
# OpenSTA passes no clock through an ICG whose test enable is held at 1, so
# in shift mode every flop behind a gate would lose its clock. The copies
# drop the 'when' of the CLK to GCLK arcs.
$(TIMING_LIBERTY)/%.lib: $(TIMING_NLDM)/%.lib
	@mkdir -p $(dir $@)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.partial
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<) -gt 0
	@mv $@.partial $@

timing_liberty = $(foreach vt,$(TIMING_VTS), \
    $(TIMING_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(TIMING_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(TIMING_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(TIMING_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(TIMING_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(TIMING_SRAM_LIB)

# ------------------------------------------------------------
# Flat sessions
# ------------------------------------------------------------
# One OpenSTA session for each mode and corner. Each takes up to 13 GB, so
# no more than two run side by side (make -j 2), each on TIMING_THREADS
# threads, and each asks the kernel to stop it first when memory runs out. A missing input does not
# stop make: the session then leaves no summary, and the verdicts report both.
# The folders read are kept in a file that changes only with them, so that
# sessions of other inputs are run again.
TIMING_INPUTS = $(TOP_SIGNOFF_OUT) $(TILE_SIGNOFF_OUT) $(TIMING_SDC_DIR)
$(TIMING_WORK)/flat/inputs.txt: timing-inputs-changed
	@mkdir -p $(dir $@)
	@echo "$(TIMING_INPUTS)" | cmp -s - $@ || echo "$(TIMING_INPUTS)" > $@

timing-inputs-changed:

# $(1) mode, $(2) corner
define timing_session
$(TIMING_WORK)/flat/$(1)_$(2)/summary.tsv: $(TIMING_SCRIPTS) $(TIMING_SDC_DIR)/lku_$(1).sdc $(TIMING_WORK)/flat/inputs.txt \
        $(wildcard $(TOP_SIGNOFF_OUT)/layout/final.v $(TILE_SIGNOFF_OUT)/layout/final.v \
                   $(TOP_SIGNOFF_OUT)/parasitics/$(2).spef $(TILE_SIGNOFF_OUT)/parasitics/$(2).spef) \
        $(call timing_liberty,$(2))
	@mkdir -p $$(dir $$@)
	@echo "flat session $(1) $(2), log in $$(dir $$@)session.log"
	@echo 1000 > /proc/$$$$$$$$/oom_score_adj; \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$$(dir $$@) FLAT_SDC=$(TIMING_SDC_DIR)/lku_$(1).sdc \
	FLAT_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v FLAT_TILE_NETLIST=$(TILE_SIGNOFF_OUT)/layout/final.v \
	FLAT_TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$(2).spef FLAT_TILE_SPEF=$(TILE_SIGNOFF_OUT)/parasitics/$(2).spef \
	FLAT_LIBERTY="$(strip $(call timing_liberty,$(2)))" FLAT_TILE_INSTANCES="$(TIMING_TILES)" \
	FLAT_MACROS="$(TIMING_MACROS)" FLAT_PHYSICAL_CELLS="$(TIMING_PHYSICAL)" FLAT_PATHS=$(TIMING_PATHS) \
	FLAT_SIGNOFF_TSV=$(TOP_SIGNOFF_OUT)/timing/$(1)/$(2)/sta.tsv FLAT_BOUNDARY_PATHS=$(TIMING_BOUNDARY_PATHS) \
	$(STA) -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/flat_timing.tcl > $$(dir $$@)session.log 2>&1 \
	|| true
endef

$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
    $(eval $(call timing_session,$(mode),$(corner)))))

TIMING_SUMMARIES = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS), \
                       $(TIMING_WORK)/flat/$(mode)_$(corner)/summary.tsv))
TIMING_ARGUMENTS = --work $(TIMING_WORK)/flat --modes $(TIMING_MODES) --corners $(TIMING_CORNERS) \
                   --outputs $(TOP_SIGNOFF_OUT) $(TILE_SIGNOFF_OUT)

# ------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------
flat-timing: $(TIMING_SUMMARIES)
	@$(TIMING_SUMMARY) flat $(TIMING_ARGUMENTS) --report $(FLAT_TIMING_REPORT)

clock-window: $(TIMING_SUMMARIES)
	@$(TIMING_SUMMARY) window $(TIMING_ARGUMENTS) --report $(CLOCK_WINDOW_REPORT) \
	    --window-ps $(CLOCK_WINDOW_PS) --insertion-ps $(CLOCK_INSERTION_PS) \
	    --window-modes func --insertion-corners SS

# Each case is one more func SS session on a broken copy of the inputs.
timing-bad-inputs:
	TOP_SIGNOFF_OUT=$(TOP_SIGNOFF_OUT) TILE_SIGNOFF_OUT=$(TILE_SIGNOFF_OUT) TIMING_WORK=$(TIMING_WORK) \
	$(PYTHON) tests/timing/run_bad_inputs.py

# ------------------------------------------------------------
# Development views
# ------------------------------------------------------------
# Netlists and SPEF from the flow's databases, for work before the sign-off
# outputs exist: the routed tile with the flow's extraction where it is
# there, else the latest placed or clock tree database with placement
# estimates. Their marker fails every verdict.
TIMING_DEV_TILE_DIR  = build/tile/results/asap7/lku_tile/base
TIMING_DEV_TOP_DIR   = build/top/results/asap7/lku/base
TIMING_DEV_TILE_DB  ?= $(firstword $(wildcard $(addprefix $(TIMING_DEV_TILE_DIR)/,6_final.odb 4_cts.odb 3_place.odb)))
TIMING_DEV_TOP_DB   ?= $(firstword $(wildcard $(addprefix $(TIMING_DEV_TOP_DIR)/,6_final.odb 4_cts.odb 3_place.odb)))
timing_dev_spef      = $(if $(filter %6_final.odb,$(1)),$(wildcard $(dir $(1))6_final.spef))

timing-dev-views: $(call timing_liberty,SS)
	@mkdir -p $(TIMING_WORK)/db
	cp $(TIMING_DEV_TILE_DB) $(TIMING_WORK)/db/lku_tile.odb
	cp $(TIMING_DEV_TOP_DB) $(TIMING_WORK)/db/lku.odb
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEV_SOURCE=$(TIMING_DEV_TILE_DB) DEV_DATABASE=$(TIMING_WORK)/db/lku_tile.odb \
	DEV_SPEF=$(call timing_dev_spef,$(TIMING_DEV_TILE_DB)) DEV_PARASITICS=flow/tile/parasitics.tcl \
	DEV_OUT=$(TIMING_WORK)/lku_tile DEV_CORNERS="$(TIMING_CORNERS)" DEV_LIBERTY="$(strip $(call timing_liberty,SS))" \
	$(OPENROAD) -threads $(TIMING_THREADS) -no_init -no_splash -exit scripts/timing_dev_views.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEV_SOURCE=$(TIMING_DEV_TOP_DB) DEV_DATABASE=$(TIMING_WORK)/db/lku.odb \
	DEV_SPEF=$(call timing_dev_spef,$(TIMING_DEV_TOP_DB)) DEV_PARASITICS=flow/top/parasitics.tcl \
	DEV_OUT=$(TIMING_WORK)/lku DEV_CORNERS="$(TIMING_CORNERS)" DEV_LIBERTY="$(strip $(call timing_liberty,SS))" \
	$(OPENROAD) -threads $(TIMING_THREADS) -no_init -no_splash -exit scripts/timing_dev_views.tcl

# ------------------------------------------------------------
# Each level's Liberty view against its netlist
# ------------------------------------------------------------
# The top is timed with the tile's Liberty views, and the chip with the
# top's. At each corner, one session times the level's sign-off netlist with
# the sign-off's parasitics (for the top, the tiles' netlists and parasitics
# in place, as in flat timing) and one a wrapper around the view, under the
# same constraints, and the port slacks are compared bit by bit. A check
# fails when the view is optimistic by more than LIBERTY_OPTIMISM_PS or
# pessimistic by more than LIBERTY_PESSIMISM_PS on any bit, or when a
# session could not be read. The top's sessions take up to 13 GB each: run
# no more than two side by side (make -j 2).
LIBERTY_WORK         ?= $(TIMING_WORK)/liberty_check
LIBERTY_VIEW_DIR     ?= build/views/lku_tile
LKU_LIBERTY_WORK     ?= $(TIMING_WORK)/lku_liberty_check
LKU_LIBERTY_VIEW_DIR ?= build/views/lku
LIBERTY_CORNERS      ?= SS FF TT
# Operating points: input transition/clock pin transition/output load, in
# ps and fF, none of them a point of the views' grid but for the first
# point's input transition
LIBERTY_POINTS       ?= 20/0/4 60/15/10 150/40/20
LIBERTY_OPTIMISM_PS  ?= 5
LIBERTY_PESSIMISM_PS ?= 5
LIBERTY_REPORT       ?= $(LIBERTY_WORK)/liberty_check.rpt
LKU_LIBERTY_REPORT   ?= $(LKU_LIBERTY_WORK)/liberty_check.rpt

lower = $(shell echo $(1) | tr A-Z a-z)

# $(1) corner, $(2) work folder, $(3) design, $(4) netlists, $(5) the level's
# SPEF, $(6) instance=SPEF pairs, $(7) view folder, $(8) the session before
define liberty_session
$(2)/block_$(1)/ports.tsv: scripts/liberty_check.tcl $(4) $(5) $(foreach pair,$(6),$(lastword $(subst =, ,$(pair)))) \
        $(call timing_liberty,$(1)) | $(8)
	@mkdir -p $$(dir $$@)
	@echo 1000 > /proc/$$$$$$$$/oom_score_adj; \
	LIB_SIDE=block LIB_CORNER=$(1) LIB_DESIGN=$(3) LIB_CLOCK=clk LIB_CASE= LIB_POINTS="$(LIBERTY_POINTS)" LIB_OUT=$$(dir $$@) \
	LIB_LIBERTY="$(strip $(call timing_liberty,$(1)))" LIB_NETLIST="$(4)" LIB_SPEF=$(5) \
	LIB_INSTANCE_SPEFS="$(6)" LIB_WRAPPER=$(2)/block_$(1)/wrapper.v \
	$(STA) -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/liberty_check.tcl \
	  > $$(dir $$@)session.log 2>&1 || true

$(2)/model_$(1)/ports.tsv: scripts/liberty_check.tcl $(2)/block_$(1)/ports.tsv \
        $(7)/$(3)_$(call lower,$(1)).lib $(call timing_liberty,$(1))
	@mkdir -p $$(dir $$@)
	LIB_SIDE=model LIB_CORNER=$(1) LIB_DESIGN=$(3) LIB_CLOCK=clk LIB_CASE= LIB_POINTS="$(LIBERTY_POINTS)" LIB_OUT=$$(dir $$@) \
	LIB_LIBERTY="$(strip $(call timing_liberty,$(1)))" LIB_VIEW=$(7)/$(3)_$(call lower,$(1)).lib \
	LIB_WRAPPER=$(2)/block_$(1)/wrapper.v \
	$(STA) -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/liberty_check.tcl \
	  > $$(dir $$@)session.log 2>&1 || true
endef

$(foreach corner,$(LIBERTY_CORNERS),$(eval $(call liberty_session,$(corner),$(LIBERTY_WORK),lku_tile,\
    $(TILE_SIGNOFF_OUT)/layout/final.v,$(TILE_SIGNOFF_OUT)/parasitics/$(corner).spef,,$(LIBERTY_VIEW_DIR),)))

$(foreach corner,$(LIBERTY_CORNERS), \
    $(eval $(call liberty_session,$(corner),$(LKU_LIBERTY_WORK),lku,\
        $(TOP_SIGNOFF_OUT)/layout/final.v $(TILE_SIGNOFF_OUT)/layout/final.v,$(TOP_SIGNOFF_OUT)/parasitics/$(corner).spef,\
        $(foreach tile,$(TIMING_TILES),$(tile)=$(TILE_SIGNOFF_OUT)/parasitics/$(corner).spef),$(LKU_LIBERTY_VIEW_DIR),)))

.PHONY: tile-liberty-check lku-liberty-check liberty-check-bad-inputs tile-liberty-check-bad-inputs
tile-liberty-check: $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_WORK)/model_$(corner)/ports.tsv)
	@$(PYTHON) scripts/liberty_check.py --work $(LIBERTY_WORK) --corners $(LIBERTY_CORNERS) \
	    --optimism-ps $(LIBERTY_OPTIMISM_PS) --pessimism-ps $(LIBERTY_PESSIMISM_PS) --report $(LIBERTY_REPORT)

lku-liberty-check: $(foreach corner,$(LIBERTY_CORNERS),$(LKU_LIBERTY_WORK)/model_$(corner)/ports.tsv)
	@$(PYTHON) scripts/liberty_check.py --work $(LKU_LIBERTY_WORK) --corners $(LIBERTY_CORNERS) \
	    --optimism-ps $(LIBERTY_OPTIMISM_PS) --pessimism-ps $(LIBERTY_PESSIMISM_PS) --report $(LKU_LIBERTY_REPORT)

# Every flat session of the top, flat timing's and the Liberty check's, for
# one make -j 3 once both levels' sign-offs have run: three sessions of up to
# 13 GB side by side, with nothing else running.
.PHONY: top-timing-sessions
top-timing-sessions: $(TIMING_SUMMARIES) $(foreach corner,$(LIBERTY_CORNERS),$(LKU_LIBERTY_WORK)/model_$(corner)/ports.tsv)

liberty-check-bad-inputs:
	@$(PYTHON) tests/timing/liberty_bad_inputs.py --work $(LIBERTY_WORK)/bad_inputs

tile-liberty-check-bad-inputs: liberty-check-bad-inputs

.PHONY: view-fold-bad-inputs
view-fold-bad-inputs:
	@$(PYTHON) tests/timing/view_fold_bad_inputs.py --work $(TIMING_WORK)/view_fold_bad_inputs
