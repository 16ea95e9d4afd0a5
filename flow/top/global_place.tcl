# ============================================================
# global_place.tcl  Top scan chains stitched by placed location
# ============================================================

source $::env(COMMON_FLOW_DIR)/scan.tcl
# head_width and the other floorplan figures
source $::env(TOP_FLOORPLAN_FIGURES)

# ------------------------------------------------------------
# Top chains
# ------------------------------------------------------------
# The head's flops take stripes; the spine's take bands along it, so that
# every top chain starts and ends in the head, next to its west-edge ports,
# and no scan port net runs along the spine (top run 11: chain ends up to
# 590 um from their ports, routed over the tiles).
scan::stitch_chains $::env(TOP_SCAN_MAX_LENGTH) $::env(TOP_SYNC_FIRST_STAGE) $::env(TOP_SCAN_CHAINS) $head_width

