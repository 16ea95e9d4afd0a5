# ============================================================
# route_check.tcl  The router's rule check over one area, in a session of its own
# ============================================================
# scan_en_gates.tcl runs this between its routing rounds. A session that
# has routed keeps the router's view of that route, in which the held nets
# were special, so the check needs a fresh one: here every net is regular
# and unguided, the top routing layer is the technology's, and
# drt::check_drc writes each violation in CHECK_AREA (database units) to
# CHECK_REPORT.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
foreach net [$block getNets] {
  $net setDoNotTouch 0
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
drt::check_drc -box $::env(CHECK_AREA) -output_file $::env(CHECK_REPORT) -marker_name route_check
puts "route_check: [[$block findMarkerCategory route_check] getMarkerCount] violations"
