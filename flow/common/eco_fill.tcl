# ============================================================
# eco_fill.tcl  Fill after the ECO's local route
# ============================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_FILL_IN)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_FILL_OUT)
