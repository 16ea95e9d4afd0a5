# ============================================================
# global_route_stage.tcl  Top global route and repair on its wires
# ============================================================

# The stock stage stops on the top in two places (top run 11): a repair
# buffer that the resizer puts on a net routed across a tile lies over the
# tile, where no row can take it (DPL-0036), and its incremental routes do
# not allow the few overflowed cells at the spine's mouths (GRT-0116). This
# stage runs the same steps, moves such buffers off the macros before
# legalization, and lets every incremental route keep its overflow for the
# detailed router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Resistance-aware routing keeps long nets off the thin lower layers: on
# the top's clock tree database it took the worst setup path at global
# route from -846.6 to -603.9 ps and the overflow from 34 to 16 (top run 12).
set route_args [concat $::env(GLOBAL_ROUTE_ARGS) -resistance_aware]

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$route_args

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Before repair on global routes:"
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------
# Cells off the macros
# ------------------------------------------------------------
# A cell that the resizer put over a tile or the SRAM goes to the nearest
# point just outside that macro; the detailed placer then finds it a site.
proc move_off_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach macro $macros {
      if { $x <= [$macro xMin] || $x >= [$macro xMax] || $y <= [$macro yMin] || $y >= [$macro yMax] } {
        continue
      }
      # nearest edge of the macro, inside the core
      set choices {}
      if { [$macro xMin] - $margin > [$core xMin] } {
        lappend choices [list [expr { $x - [$macro xMin] }] [expr { [$macro xMin] - $margin }] $y]
      }
      if { [$macro xMax] + $margin < [$core xMax] } {
        lappend choices [list [expr { [$macro xMax] - $x }] [expr { [$macro xMax] + $margin }] $y]
      }
      if { [$macro yMin] - $margin > [$core yMin] } {
        lappend choices [list [expr { $y - [$macro yMin] }] $x [expr { [$macro yMin] - $margin }]]
      }
      if { [$macro yMax] + $margin < [$core yMax] } {
        lappend choices [list [expr { [$macro yMax] - $y }] $x [expr { [$macro yMax] + $margin }]]
      }
      lassign [lindex [lsort -integer -index 0 $choices] 0] distance new_x new_y
      $inst setLocation [expr { $new_x - [$box getDX] / 2 }] [expr { $new_y - [$box getDY] / 2 }]
      incr moved
      break
    }
  }
  utl::info FLW 986 "Moved $moved cells off the macros before legalization."
}

# ------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)

repair_design_helper
global_route -start_incremental
move_off_macros
detailed_placement
global_route -end_incremental {*}$route_args \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
move_off_macros
detailed_placement
global_route -end_incremental {*}$route_args \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

global_connect
check_placement -verbose

estimate_parasitics -global_routing
puts "After repair on global routes:"
report_worst_slack -max
report_worst_slack -min
report_tns -max

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
