# ============================================================
# spine_mouth.tcl  No rows at the spine's west mouth
# ============================================================
# The head's logic spread into the spine's first tens of um and crowded the
# buses there (top run 12: 444 nets across the head's edge, 99 M3 shorts).
# The global placer does not honour placement blockages, so the rows in the
# mouth are cut instead, and their taps go with them: the mouth then holds
# wires only. The taps beside it stay within the kit's distance.
source $::env(TOP_FLOORPLAN_FIGURES)

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set mouth_end    [expr { $head_width + $::env(TOP_MOUTH_LENGTH) }]
set mouth_left   [expr { round($head_width * $dbu) }]
set mouth_right  [expr { round($mouth_end * $dbu) }]
set mouth_bottom [expr { round($spine_bottom * $dbu) }]
set mouth_top    [expr { round($spine_top * $dbu) }]

# ------------------------------------------------------------
# Rows
# ------------------------------------------------------------
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $mouth_bottom || [$box yMax] > $mouth_top } { continue }
  if { [$box xMax] <= $mouth_left || [$box xMin] >= $mouth_right } { continue }
  set site   [$row getSite]
  set width  [$site getWidth]
  set orient [$row getOrient]
  set name   [$row getName]
  set x_low  [$box xMin]
  set x_high [$box xMax]
  set y      [$box yMin]
  odb::dbRow_destroy $row

  set west_sites [expr { ($mouth_left - $x_low) / $width }]
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $x_low $y $orient HORIZONTAL $west_sites $width
  }
  set east_start [expr { int(ceil(double($mouth_right - $x_low) / $width)) * $width + $x_low }]
  set east_sites [expr { ($x_high - $east_start) / $width }]
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $width
  }
  incr cut
}

# ------------------------------------------------------------
# Taps
# ------------------------------------------------------------
set taps 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_WELLTAP" } { continue }
  set box [$inst getBBox]
  if { [$box xMin] >= $mouth_left && [$box xMax] <= $mouth_right &&
       [$box yMin] >= $mouth_bottom && [$box yMax] <= $mouth_top } {
    odb::dbInst_destroy $inst
    incr taps
  }
}
puts [format "spine mouth: %d rows cut and %d taps removed from x %.3f to %.3f um" $cut $taps $head_width $mouth_end]
