# ============================================================
# eco.mk  Release 1.2: metal-only ECO on release 1.1's layouts
# ============================================================
# Retired, and not included by the Makefile. Release 1.2's patch is now
# part of rtl/, and both levels are built again from synthesis. These
# targets ran with the Makefile, rtl/ and flow/ of commit 25f91cc, where
# rtl/, constraints/ and flow/ built release 1.1's layouts unchanged (make
# tile-final, top-final). There the RTL change was a patch applied to a
# copy, and the layouts changed by a scripted metal-only ECO on release
# 1.1's routed databases, with every file under build/eco.

ECO_WORK          = $(ROOT)/build/eco
ECO_SRC           = $(ECO_WORK)/src
ECO_PATCH         = $(ROOT)/eco/scan_en_gates.patch

ECO_TILE_WORK     = $(ECO_WORK)/tile
ECO_TILE_FINAL    = $(ECO_TILE_WORK)/results/asap7/lku_tile/base
ECO_TILE_ABSTRACT = $(ECO_TILE_WORK)/abstract
ECO_TILE_ORFS     = $(TILE_MAKE) WORK_HOME=$(ECO_TILE_WORK)
ECO_TOP_WORK      = $(ECO_WORK)/top
ECO_TOP_FINAL     = $(ECO_TOP_WORK)/results/asap7/lku/base
ECO_TOP_ORFS      = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(ECO_TOP_WORK) NUM_CORES=$(TOP_CORES) \
                    TILE_ABSTRACT=$(ECO_TILE_ABSTRACT)
# The ECO routes on M2 to M4, and the sign-off's [frozen] table holds
# every layer above as released.
ECO_TILE_LAYERS   = M2-M4
ECO_TOP_LAYERS    = M2-M7
# At most this many rounds of routing: where the router's rule check finds
# a new wire too close to a held one, the next round keeps the new wires
# out of that place (flow/eco/scan_en_gates.tcl).
ECO_ROUTE_ROUNDS  = 6
# The rule check between rounds runs in strips this wide (um): in one piece
# the top's check took 22 GB, in 100 um strips 12 GB.
ECO_CHECK_STRIP_UM = 100
ECO_VIEW_DIR      = build/eco/views
ECO_VIEW_WORK     = build/eco/views_work
ECO_SIGNOFF_TILE  = build/signoff/lku_tile_eco
ECO_SIGNOFF_TOP   = build/signoff/lku_eco

# Release 1.1's final GDS of each level, as its release run wrote it: the
# digest and the write time that the file carries. A GDS written again
# from the same database differs only in that time.
RELEASE_TILE_GDS_SHA256 = 77ec0167ec254838171cacbf0cf5360cc96205068f6da374f537a048160b1b01
RELEASE_TILE_GDS_TIME   = 2026-12-28T01:37:43
RELEASE_TOP_GDS_SHA256  = cc52df1200e58e9ea55ba3f0542d899aceaf96cb4dc5f4bfc34ee910e85e5180
RELEASE_TOP_GDS_TIME    = 2026-12-28T04:37:13

# The project's own checks on release 1.2's files: the same targets as
# release 1.1's, pointed at build/eco and at the ECO's sign-off folders.
ECO_CHECK_VARS = TILE_FINAL=$(ECO_TILE_FINAL) TOP_FINAL=$(ECO_TOP_FINAL) \
                 TILE_NETLIST=$(ECO_TILE_FINAL)/6_final.v TOP_NETLIST=$(ECO_TOP_FINAL)/6_final.v \
                 TILE_FINAL_ODB=$(ECO_TILE_FINAL)/6_final.odb TOP_FINAL_ODB=$(ECO_TOP_FINAL)/6_final.odb \
                 TILE_SIGNOFF_OUT=$(ECO_SIGNOFF_TILE) TOP_SIGNOFF_OUT=$(ECO_SIGNOFF_TOP) \
                 TILE_IDLE_OUT=$(ECO_SIGNOFF_TILE)_idle TOP_IDLE_OUT=$(ECO_SIGNOFF_TOP)_idle \
                 VIEW_DIR=$(ECO_VIEW_DIR) VIEW_WORK=$(ECO_VIEW_WORK) \
                 VIEW_SIGNOFF_TILE=$(ECO_SIGNOFF_TILE) VIEW_SIGNOFF_TOP=$(ECO_SIGNOFF_TOP) \
                 LIBERTY_VIEW_DIR=$(ECO_VIEW_DIR)/lku_tile LKU_LIBERTY_VIEW_DIR=$(ECO_VIEW_DIR)/lku \
                 TIMING_WORK=build/eco/timing SIMULATION_WORK=$(ECO_WORK)/simulation RESET_RTL=$(ECO_SRC)/rtl \
                 POWER_TEST_WORK=build/eco/power VIEWS_LIST=runs/views-list.txt

.PHONY: eco-rtl eco-tile-synth eco-top-synth eco-release-check eco-tile eco-tile-views eco-top eco-top-views

# ------------------------------------------------------------
# RTL and synthesis
# ------------------------------------------------------------
eco-rtl:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ROOT)/rtl $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --forward < $(ECO_PATCH)

# The new RTL synthesised as each level's flow does it: equivalence and the
# RTL check judge the patched netlists against it.
eco-tile-synth: eco-rtl
	$(TILE_MAKE) WORK_HOME=$(ECO_WORK)/tile_synth TILE_RTL_DIR=$(ECO_SRC)/rtl synth

eco-top-synth: eco-rtl
	env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_DIR)/config.mk \
	  WORK_HOME=$(ECO_WORK)/top_synth NUM_CORES=$(TOP_CORES) TILE_ABSTRACT=$(TILE_ABSTRACT) \
	  TOP_RTL_DIR=$(ECO_SRC)/rtl synth

# ------------------------------------------------------------
# Start databases
# ------------------------------------------------------------
# Each level's start is release 1.1's final database as make tile-final and
# top-final rebuild it; its GDS, with release 1.1's write time, must carry
# release 1.1's digest.
eco-release-check:
	$(PYTHON) scripts/release_digest.py --gds $(TILE_FINAL)/6_final.gds \
	  --time $(RELEASE_TILE_GDS_TIME) --sha256 $(RELEASE_TILE_GDS_SHA256)
	$(PYTHON) scripts/release_digest.py --gds $(TOP_FINAL)/6_final.gds \
	  --time $(RELEASE_TOP_GDS_TIME) --sha256 $(RELEASE_TOP_GDS_SHA256)

# scan_en to every gate's test enable at SS, under the flow's constraints
# ($(1) the level's ECO make command, $(2) its flow SDC, $(3) its results)
define eco_timing
	$(1) run RUN_SCRIPT=$(ROOT)/flow/eco/scan_en_timing.tcl RUN_LOG_NAME_STEM=scan_en_timing CORNERS=ss \
	  ECO_SDC=$(2) ECO_TIMING_REPORT=$(3)/scan_en_timing.txt
	cat $(3)/scan_en_timing.txt
	grep -q '^PASS' $(3)/scan_en_timing.txt
endef

# ------------------------------------------------------------
# Tile
# ------------------------------------------------------------
eco-tile:
	mkdir -p $(ECO_TILE_FINAL)
	$(ECO_TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco/scan_en_gates.tcl RUN_LOG_NAME_STEM=scan_en_gates \
	  ECO_START=$(TILE_FINAL) ECO_REPORT=$(ECO_TILE_FINAL)/scan_en_gates.txt ECO_ROUTING_LAYERS=$(ECO_TILE_LAYERS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_CHECK_STRIP_UM=$(ECO_CHECK_STRIP_UM)
	$(ECO_TILE_ORFS) do-6_report
	$(ECO_TILE_ORFS) do-gds
	$(call eco_timing,$(ECO_TILE_ORFS),$(ROOT)/constraints/lku_tile.sdc,$(ECO_TILE_FINAL))

eco-tile-views: $(foreach corner,SS FF TT,$(call timing_liberty,$(corner)))
	$(call write_views,lku_tile,$(ECO_TILE_ORFS),constraints/lku_tile.sdc,$(ECO_TILE_FINAL),$(ECO_TILE_FINAL)/6_final.v,,3)
	mkdir -p $(ECO_TILE_ABSTRACT)
	cp $(ECO_VIEW_DIR)/lku_tile/lku_tile.lef $(ECO_VIEW_DIR)/lku_tile/lku_tile_*.lib \
	  $(ECO_VIEW_DIR)/lku_tile/lku_tile_*_clock.txt $(ECO_TILE_ABSTRACT)/

eco-tile-views: VIEW_DIR = $(ECO_VIEW_DIR)
eco-tile-views: VIEW_WORK = $(ECO_VIEW_WORK)

# ------------------------------------------------------------
# Top
# ------------------------------------------------------------
# The top's own gates move on the top's database; its GDS then takes the
# patched tile's.
eco-top:
	mkdir -p $(ECO_TOP_FINAL)
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco/scan_en_gates.tcl RUN_LOG_NAME_STEM=scan_en_gates \
	  ECO_START=$(TOP_FINAL) ECO_REPORT=$(ECO_TOP_FINAL)/scan_en_gates.txt ECO_ROUTING_LAYERS=$(ECO_TOP_LAYERS) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_CHECK_STRIP_UM=$(ECO_CHECK_STRIP_UM)
	$(ECO_TOP_ORFS) do-6_report
	$(ECO_TOP_ORFS) do-gds
	$(call eco_timing,$(ECO_TOP_ORFS),$(ROOT)/constraints/lku.sdc,$(ECO_TOP_FINAL))
	$${PYTHON_EXE:-python3} $(TOP_DIR)/merge_tile_gds.py $(ECO_TOP_FINAL)/6_1_merged.gds \
	  $(ECO_TILE_FINAL)/6_final.gds $(ECO_TOP_FINAL)/6_final.gds

eco-top-views: $(foreach corner,SS FF TT,$(call timing_liberty,$(corner)))
	$(call write_views,lku,$(ECO_TOP_ORFS),constraints/lku.sdc,$(ECO_TOP_FINAL),$(ECO_TOP_FINAL)/6_final.v $(ECO_TILE_FINAL)/6_final.v,$(foreach tile,$(TILE_INSTANCES),$(tile)=$(ECO_TILE_FINAL)/6_final.spef),$(TOP_VIEW_JOBS))

eco-top-views: VIEW_DIR = $(ECO_VIEW_DIR)
eco-top-views: VIEW_WORK = $(ECO_VIEW_WORK)

# ------------------------------------------------------------
# Checks of release 1.2
# ------------------------------------------------------------
# make eco-check-NAME runs the target NAME on release 1.2's files.
eco-check-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

.PHONY: release-digest-bad-inputs
release-digest-bad-inputs:
	$(PYTHON) tests/eco/release_digest_bad_inputs.py

# The scan_en timing check on a bad input: the tile's ECO database under the
# tile's constraints with the clock cut from 1,000 to 300 ps, where scan_en
# (350 to 506 ps at the gates) must miss, so the check must say FAIL.
.PHONY: eco-timing-bad-input
eco-timing-bad-input:
	mkdir -p $(ECO_WORK)/timing_bad
	sed 's/-period 1000 /-period 300 /' $(ROOT)/constraints/lku_tile.sdc > $(ECO_WORK)/timing_bad/lku_tile_300ps.sdc
	grep -q -- '-period 300 ' $(ECO_WORK)/timing_bad/lku_tile_300ps.sdc
	$(ECO_TILE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco/scan_en_timing.tcl RUN_LOG_NAME_STEM=scan_en_timing_bad \
	  CORNERS=ss ECO_SDC=$(ECO_WORK)/timing_bad/lku_tile_300ps.sdc \
	  ECO_TIMING_REPORT=$(ECO_WORK)/timing_bad/scan_en_timing.txt
	cat $(ECO_WORK)/timing_bad/scan_en_timing.txt
	grep -q '^FAIL' $(ECO_WORK)/timing_bad/scan_en_timing.txt
	@echo "eco-timing-bad-input: PASS the check fails with the clock cut to 300 ps"
