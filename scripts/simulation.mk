# ============================================================
# simulation.mk  Scan shift and four-state reset simulations
# ============================================================

SIMULATION_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME        ?= /opt/orfs/flow

TILE_NETLIST     ?= build/tile/results/asap7/lku_tile/eco/6_final.v
TOP_NETLIST      ?= build/top/results/asap7/lku/eco/6_final.v
RESET_NETLIST    ?= $(TILE_NETLIST)
RESET_RTL        ?= $(SIMULATION_ROOT)/rtl
SIMULATION_WORK  ?= $(SIMULATION_ROOT)/build/simcheck
SCAN_MAX_LENGTH  ?= 300
SIMULATION_JOBS  ?= 4

SIMULATION_PYTHON = env TMPDIR=/tmp python3

.PHONY: scan-shift scan-shift-bad-input reset-x reset-x-bad-input rate-bad-input

# ------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------
scan-shift:
	$(SIMULATION_PYTHON) $(SIMULATION_ROOT)/tb/scan/scan_shift.py --tile-netlist $(TILE_NETLIST) \
	  --top-netlist $(TOP_NETLIST) --platform $(FLOW_HOME)/platforms/asap7 --max-length $(SCAN_MAX_LENGTH) \
	  --jobs $(SIMULATION_JOBS) --work $(SIMULATION_WORK)/scan

scan-shift-bad-input:
	env TMPDIR=/tmp TILE_NETLIST=$(abspath $(TILE_NETLIST)) FLOW_HOME=$(FLOW_HOME) \
	  SCAN_TEST_WORK=$(SIMULATION_WORK)/scan_bad_inputs bash $(SIMULATION_ROOT)/tests/scan/run_bad_inputs.sh

# ------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------
# An empty RESET_NETLIST leaves the tile's netlist out, and the last line
# says so.
reset-x:
	$(SIMULATION_PYTHON) $(SIMULATION_ROOT)/tb/reset/reset_x.py --work $(SIMULATION_WORK)/reset \
	  --rtl $(RESET_RTL) --platform $(FLOW_HOME)/platforms/asap7 --jobs $(SIMULATION_JOBS) \
	  $(if $(RESET_NETLIST),--tile-netlist $(RESET_NETLIST))

reset-x-bad-input:
	env TMPDIR=/tmp RESET_TEST_WORK=$(SIMULATION_WORK)/reset_bad_input \
	  bash $(SIMULATION_ROOT)/tests/reset/run_bad_input.sh

# ------------------------------------------------------------
# Row rate against a throttled host
# ------------------------------------------------------------
rate-bad-input:
	env TMPDIR=/tmp BENCH_TEST_WORK=$(SIMULATION_WORK)/rate_bad_input BENCH_TEST_JOBS=$(SIMULATION_JOBS) \
	  bash $(SIMULATION_ROOT)/tests/bench/run_rate_bad_input.sh

# ------------------------------------------------------------
# Scan capture through the clock gates
# ------------------------------------------------------------
# The bad input is a copy of the same netlists with every clock gate's test
# enable moved back to test_mode, which holds every gate open in capture.
# The bad-input run passes only when the test fails on that copy.
CAPTURE_TILE_NETLIST ?= $(TILE_NETLIST)
CAPTURE_TOP_NETLIST  ?= $(TOP_NETLIST)
CAPTURE_BAD_WORK      = $(SIMULATION_WORK)/capture_bad_input

.PHONY: capture-test capture-test-bad-input

capture-test:
	$(SIMULATION_PYTHON) $(SIMULATION_ROOT)/tb/capture/capture_test.py --tile-netlist $(CAPTURE_TILE_NETLIST) \
	  --top-netlist $(CAPTURE_TOP_NETLIST) --platform $(FLOW_HOME)/platforms/asap7 \
	  --max-length $(SCAN_MAX_LENGTH) --jobs $(SIMULATION_JOBS) --work $(SIMULATION_WORK)/capture

capture-test-bad-input:
	mkdir -p $(CAPTURE_BAD_WORK)
	$(SIMULATION_PYTHON) $(SIMULATION_ROOT)/tests/capture/make_bad_netlist.py --netlist $(CAPTURE_TILE_NETLIST) \
	  --module lku_tile --out $(CAPTURE_BAD_WORK)/lku_tile.v
	$(SIMULATION_PYTHON) $(SIMULATION_ROOT)/tests/capture/make_bad_netlist.py --netlist $(CAPTURE_TOP_NETLIST) \
	  --module lku --out $(CAPTURE_BAD_WORK)/lku.v
	$(SIMULATION_PYTHON) $(SIMULATION_ROOT)/tb/capture/capture_test.py --tile-netlist $(CAPTURE_BAD_WORK)/lku_tile.v \
	  --top-netlist $(CAPTURE_BAD_WORK)/lku.v --platform $(FLOW_HOME)/platforms/asap7 \
	  --max-length $(SCAN_MAX_LENGTH) --jobs $(SIMULATION_JOBS) --expect-undetected \
	  --name capture-test-bad-input --work $(CAPTURE_BAD_WORK)/run
