# ============================================================
# route_check.tcl  The router's rule check over one area, in a session of its own
# ============================================================
# scan_en_gates.tcl runs this between its routing rounds. A session that
# has routed keeps the router's view of that route, in which the held nets
# were special, so the check needs a fresh one: here every net is regular
# and unguided, and the top routing layer is the technology's.
# drt::check_drc writes each violation in CHECK_AREA (database units) to
# CHECK_REPORT. The area is checked in strips at most CHECK_STRIP_UM wide,
# since the check's memory grows with the area it covers (22 GB for the
# top's 640 um in one piece).

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
foreach net [$block getNets] {
  $net setDoNotTouch 0
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}

lassign $::env(CHECK_AREA) x1 y1 x2 y2
set strip [expr { round($::env(CHECK_STRIP_UM) * $dbu) }]
set count [expr { max(1, int(ceil(double($x2 - $x1) / $strip))) }]
set width [expr { int(ceil(double($x2 - $x1) / $count)) }]
set report [open $::env(CHECK_REPORT).part w]
set total 0
for { set i 0 } { $i < $count } { incr i } {
  set left [expr { $x1 + $i * $width }]
  set right [expr { min($x2, $left + $width) }]
  set file $::env(CHECK_REPORT).$i
  drt::check_drc -box [list $left $y1 $right $y2] -output_file $file -marker_name route_check_$i
  set markers [[$block findMarkerCategory route_check_$i] getMarkerCount]
  incr total $markers
  puts "route_check: strip $i ($left - $right): $markers violations"
  set channel [open $file r]
  puts -nonewline $report [read $channel]
  close $channel
  file delete $file
}
close $report
file rename -force $::env(CHECK_REPORT).part $::env(CHECK_REPORT)
puts "route_check: $total violations in $count strips"
