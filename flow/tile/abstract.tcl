# ============================================================
# abstract.tcl  Tile LEF and one corner's timing model
# ============================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# The built tree from the clock tree stage on, and extracted wires once the
# tile is routed; an ideal clock and estimated wires before
set stage $::env(ABSTRACT_STAGE)
set clocked [regexp {^[456]_} $stage]
if { $clocked } {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_DIR)/lku_tile_view.sdc
if { $clocked } {
  set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
write_timing_model -library_name lku_tile_$corner -cell_name lku_tile $::env(ABSTRACT_DIR)/lku_tile_$corner.lib

if { $corner == "ss" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/lku_tile.lef
  exec python3 $::env(COMMON_FLOW_DIR)/lef_outline_obs.py $::env(ABSTRACT_DIR)/lku_tile.lef
}
