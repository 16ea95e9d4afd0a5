# ============================================================
# clock_prep.tcl  Clock trunk, region roots, tree builder's nets
# ============================================================

source $::env(TOP_FLOORPLAN_FIGURES)
set ::head_width $head_width
set ::trunk_block [ord::get_db_block]
set ::trunk_dbu [$::trunk_block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set ::trunk_stage $::env(TOP_TRUNK_STAGE_UM)
set block $::trunk_block
set dbu $::trunk_dbu

# ------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------
# The tree builder would put the SRAM on the tiles' macro tree and clock it
# well before the registers that feed it. Its clock pins are taken off the
# clock net here and joined to the register tree once that is built.
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeregfile_128x64" } {
    continue
  }
  foreach pin { wclk rclk } {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set peers {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if { [[$sink getMTerm] getName] == "CLK" && [regexp {^(SDF|DFF)} [$master getName]] } {
        lappend peers [$sink getInst]
      }
    }
    lappend ::sram_clock_pins [list $iterm $peers]
    $iterm disconnect
    utl::info FLW 971 "[$inst getName]/$pin taken off [$net getName] ([llength $peers] registers share it)."
  }
}

# ------------------------------------------------------------
# Tile clock trunk
# ------------------------------------------------------------
# The clock port is on the north edge in the channel nearest the die's
# centre. The trunk drops down that channel to the spine's centre line and
# splits there into a balanced tree: two branches to the middles of the
# column pairs, and from each two branches to the columns, where one leaf
# buffer drives the clock pins of the column's two tiles. Every tile pin
# sees the same buffers and the same wire length, within the few microns
# between the channel's centre and the columns' middle.
proc trunk_buffer { name x y input_net } {
  set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
  set width [$::trunk_master getWidth]
  $inst setLocation [expr { round($x * $::trunk_dbu) - $width / 2 }] [expr { round($y * $::trunk_dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::trunk_block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  lappend ::trunk_nets $output_net
  return $output_net
}

# Buffers at equal steps along a straight run, the last one at its end
proc trunk_run { prefix x0 y0 x1 y1 input_net } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set stages [expr { max(1, int(ceil($length / $::trunk_stage))) }]
  set net $input_net
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set x [expr { $x0 + ($x1 - $x0) * $stage / double($stages) }]
    set y [expr { $y0 + ($y1 - $y0) * $stage / double($stages) }]
    set net [trunk_buffer ${prefix}_$stage $x $y $net]
  }
  return $net
}

set ::tile_clock_pins {}
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "lku_tile" } {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::tile_clock_pins $iterm
  $iterm disconnect
  set box [$iterm getBBox]
  dict lappend columns [format %.3f [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]] $iterm
}
set column_x [lsort -real [dict keys $columns]]
if { [llength $column_x] != 4 } {
  utl::error FLW 975 "Found tile clock pins in [llength $column_x] columns, expected four."
}
lassign $column_x x0 x1 x2 x3
set ::column_x $column_x
set west_pair [expr { ($x0 + $x1) / 2.0 }]
set east_pair [expr { ($x2 + $x3) / 2.0 }]

set clock_port [$block findBTerm clk]
set ::clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
set port_y [expr { [$port_box yMin] / double($dbu) }]
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set root_y [expr { floor(($port_y - 2 * $row_height) / $row_height) * $row_height }]

# The sinks that stay on the port's net are the top's own registers and gates
set top_sinks {}
foreach iterm [$::clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend top_sinks $iterm
  }
}

set ::trunk_nets {}
set trunk [trunk_buffer tile_clock_root $port_x $root_y $::clock_net]
set trunk [trunk_run tile_clock_drop $port_x $root_y $port_x $spine_centre $trunk]
set west [trunk_run tile_clock_west $port_x $spine_centre $west_pair $spine_centre $trunk]
set east [trunk_run tile_clock_east $port_x $spine_centre $east_pair $spine_centre $trunk]
set leaves [list \
  [trunk_run tile_clock_column_0 $west_pair $spine_centre $x0 $spine_centre $west] \
  [trunk_run tile_clock_column_1 $west_pair $spine_centre $x1 $spine_centre $west] \
  [trunk_run tile_clock_column_2 $east_pair $spine_centre $x2 $spine_centre $east] \
  [trunk_run tile_clock_column_3 $east_pair $spine_centre $x3 $spine_centre $east]]
set ::trunk_leaves {}
foreach x $column_x leaf $leaves {
  foreach iterm [dict get $columns $x] {
    $iterm connect $leaf
  }
  lappend ::trunk_leaves [string range [$leaf getName] 0 end-4]
}
utl::info FLW 976 "Tile clock trunk from the port at x [format %.1f $port_x] um down to the spine, tree to the columns at [join $column_x {, }] um."

# The trunk's nets are long and few, so they get wide wires at twice the
# spacing: M6 and M7 at their first width above the minimum in the width
# table.
create_ndr -name clock_trunk -spacing $::env(TOP_TRUNK_NDR_SPACING) -width $::env(TOP_TRUNK_NDR_WIDTH)
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------
# Region roots
# ------------------------------------------------------------
# No route crosses a tile, so a register tree from the port would reach the
# head and the spine's far ends through about 530 to 620 um of wire, and it
# spread the top's registers over 110 ps at placement (top trial 16). The
# top's registers are therefore clocked from the trunk instead: each spine
# column's registers from a root beside its column's leaf, the head's from a
# run west from the foot of the drop, since the collector's large gated
# branch needs the head's root early. Each sink goes to the region it lies
# in.
set ::regions {}
set ::region_root {}
foreach column { 0 1 2 3 } x $column_x leaf $leaves {
  set net [trunk_buffer spine_clock_$column [expr { $x + 3.0 }] $spine_centre $leaf]
  dict set ::region_root spine_$column [list $net spine_clock_$column]
  lappend ::regions spine_$column
}
set head_tap [trunk_buffer head_clock_tap [expr { $port_x - 3.0 }] $spine_centre $trunk]
set head_net [trunk_run head_clock [expr { $port_x - 3.0 }] $spine_centre [expr { $head_width / 2.0 }] $spine_centre \
  $head_tap]
dict set ::region_root head [list $head_net [string range [$head_net getName] 0 end-4]]
set ::regions [linsert $::regions 0 head]

proc region_of { iterm } {
  lassign [[$iterm getInst] getLocation] x y
  set x [expr { double($x) / $::trunk_dbu }]
  if { $x < $::head_width } {
    return head
  }
  set best 0
  foreach column { 0 1 2 3 } centre $::column_x {
    if { abs($x - $centre) < abs($x - [lindex $::column_x $best]) } {
      set best $column
    }
  }
  return spine_$best
}

# Within a region the flops of the free-running branch stand behind a
# buffer of their own, so that they can be delayed apart from the gates.
set free_master [[ord::get_db] findMaster $::env(TOP_LATENCY_BUFFER)]
set ::region_free {}
set counts {}
foreach region $::regions {
  lassign [dict get $::region_root $region] root_net root_inst
  set root_box [[$block findInst $root_inst] getBBox]
  set free [odb::dbInst_create $block $free_master ${region}_free]
  $free setLocation [expr { [$root_box xMin] }] [expr { [$root_box yMin] + round($row_height * $dbu) }]
  $free setPlacementStatus PLACED
  set free_net [odb::dbNet_create $block ${region}_free_clk]
  $free_net setSigType CLOCK
  [$free findITerm A] connect $root_net
  [$free findITerm Y] connect $free_net
  dict set ::region_free $region $free_net
  dict set counts $region [list 0 0]
}
# Synthesis maps each gate to the smallest cell, which drives a branch of
# up to 2,310 flops; the gates take the tile's strong SLVT cell.
set gate_master [[ord::get_db] findMaster $::env(TOP_CLOCK_GATE_CELL)]
set ::gates {}
foreach iterm $top_sinks {
  set region [region_of $iterm]
  set inst [$iterm getInst]
  $iterm disconnect
  lassign [dict get $counts $region] flops gates
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster $gate_master
    $iterm connect [lindex [dict get $::region_root $region] 0]
    lappend ::gates [list $region $inst]
    incr gates
  } else {
    $iterm connect [dict get $::region_free $region]
    incr flops
  }
  dict set counts $region [list $flops $gates]
}
foreach region $::regions {
  lassign [dict get $counts $region] flops gates
  utl::info FLW 991 "Region $region: $flops free-running sinks, $gates clock gates."
}

# ------------------------------------------------------------
# Tree builder's nets
# ------------------------------------------------------------
# The trunk and the region roots are built here, so the tree builder works
# only below them: on each region's root (to its gates), its free-running
# branch and each gate's branch. It balances none of these against another;
# cts.tcl does.
set clock_nets {}
foreach region $::regions {
  lappend clock_nets [[lindex [dict get $::region_root $region] 0] getName]
  lappend clock_nets [[dict get $::region_free $region] getName]
}
foreach entry $::gates {
  lappend clock_nets [[[[lindex $entry 1] findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets $clock_nets]
# CTS_ARGS replaces the flow's own clustering settings: they are passed on
# here when set. None is set: a diameter of 12 um or sizes of 12 to 20
# sinks left the worst leaf's estimated clock slew within 10% of the
# builder's own choice, since that leaf's load was the SRAM (cts.tcl).
foreach {variable flag} {CTS_CLUSTER_DIAMETER -sink_clustering_max_diameter CTS_CLUSTER_SIZE -sink_clustering_size} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend ::env(CTS_ARGS) $flag $::env($variable)
  }
}
utl::info FLW 992 "Tree builder on [llength $clock_nets] nets."
detailed_placement
