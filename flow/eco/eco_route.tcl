# ============================================================
# eco_route.tcl  One round of the ECO's route, in a session of its own
# ============================================================
# Reads ECO_ROUTE_IN, routes the nets named in ECO_ROUTE_NETS (one a line)
# from scratch while every other wire is held, and writes ECO_ROUTE_OUT.
# The router may rip up any regular net near a new wire, so each other
# routed net is special for the route, drawn as fixed special boxes from
# its own wire, and gets that wire back afterwards. Their routing guides
# go, since the router would take them for work; a guide is no part of the
# layout. ECO_ROUTING_LAYERS keeps the route below the layers that the
# sign-off holds unchanged; the database keeps the flow's routing layers.
# The router's violations go to ECO_ROUTE_DRC, and the box of the routed
# wires, 2 um wider on each side, to ECO_ROUTE_AREA (database units).
# With ECO_ROUTE_FAR_UM, a held net with no shape within that distance of
# a routed net's pins is held without its shapes: the router then neither
# routes it nor reads its wires. Each pass of the router walks the whole
# die, and on the top the held wires are millions of shapes.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set route [dict create]
set channel [open $::env(ECO_ROUTE_NETS) r]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if { $net == "NULL" } {
    utl::error FLW 980 "No net $name."
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  dict set route [$net getName] $net
}
close $channel

# Regions of the route: each routed net's pin box, ECO_ROUTE_FAR_UM wider
# on each side. A held net with no shape in any region is held without its
# shapes, as a special net that the router neither routes nor sees; the
# rule check after the round, in a session of its own, sees every wire.
set far_buckets [dict create]
set far_boxes {}
set far_size [expr { 20 * $dbu }]
if { [info exists ::env(ECO_ROUTE_FAR_UM)] && $::env(ECO_ROUTE_FAR_UM) != "" } {
  set far [expr { round($::env(ECO_ROUTE_FAR_UM) * $dbu) }]
  dict for { name net } $route {
    set box [$net getTermBBox]
    set b [list [expr { [$box xMin] - $far }] [expr { [$box yMin] - $far }] [expr { [$box xMax] + $far }] [expr { [$box yMax] + $far }]]
    set index [llength $far_boxes]
    lappend far_boxes $b
    for { set i [expr { [lindex $b 0] / $far_size }] } { $i <= [lindex $b 2] / $far_size } { incr i } {
      for { set j [expr { [lindex $b 1] / $far_size }] } { $j <= [lindex $b 3] / $far_size } { incr j } {
        dict lappend far_buckets $i,$j $index
      }
    }
  }
}
proc near_route { x1 y1 x2 y2 } {
  global far_buckets far_size far_boxes
  for { set i [expr { $x1 / $far_size }] } { $i <= $x2 / $far_size } { incr i } {
    for { set j [expr { $y1 / $far_size }] } { $j <= $y2 / $far_size } { incr j } {
      if { ![dict exists $far_buckets $i,$j] } {
        continue
      }
      foreach index [dict get $far_buckets $i,$j] {
        lassign [lindex $far_boxes $index] bx1 by1 bx2 by2
        if { $x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1 } {
          return 1
        }
      }
    }
  }
  return 0
}

# Hold every other wire
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held {}
set shapeless 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $route [$net getName]] || [$net getWire] == "NULL" } {
    continue
  }
  set wire [$net getWire]
  set boxes {}
  set near [expr { [llength $far_boxes] == 0 }]
  $path_iterator begin $wire
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lappend boxes [list $via [$point getX] [$point getY]]
        if { !$near && [near_route [$point getX] [$point getY] [$point getX] [$point getY]] } {
          set near 1
        }
      } else {
        set layer [$shape getTechLayer]
        lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if { !$near && [near_route [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
          set near 1
        }
      }
    }
  }
  set swire [odb::dbSWire_create $net FIXED]
  if { $near } {
    foreach box $boxes {
      odb::dbSBox_create $swire {*}$box NONE
    }
  } else {
    incr shapeless
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  lappend held $net $wire
}
puts "eco_route: [dict size $route] nets to route, [expr { [llength $held] / 2 }] routed nets held as special wires, $shapeless of them far from the route and held without shapes ([clock format [clock seconds] -format %T])"

# Keep-outs: a box on one layer where a routed wire must not go, around a
# violation against a held wire that cannot be routed again. Each is an
# obstruction for this route only.
set obstructions {}
if { [info exists ::env(ECO_ROUTE_KEEPOUTS)] && [file exists $::env(ECO_ROUTE_KEEPOUTS)] } {
  set channel [open $::env(ECO_ROUTE_KEEPOUTS) r]
  foreach line [split [string trim [read $channel]] "\n"] {
    if { [string trim $line] == "" } {
      continue
    }
    lassign $line layer x1 y1 x2 y2
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if { $tech_layer == "NULL" } {
      utl::error FLW 983 "No layer $layer in $::env(ECO_ROUTE_KEEPOUTS)."
    }
    lappend obstructions [odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2]
  }
  close $channel
}
puts "eco_route: [llength $obstructions] keep-outs"

# Route
set flow_min_layer [$block getMinRoutingLayer]
set flow_max_layer [$block getMaxRoutingLayer]
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -verbose
set end_iteration 64
if { [info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) != "" } {
  set end_iteration $::env(ECO_ROUTE_END_ITER)
}
detailed_route -droute_end_iter $end_iteration -no_pin_access -output_drc $::env(ECO_ROUTE_DRC) -verbose 1
$block setMinRoutingLayer $flow_min_layer
$block setMaxRoutingLayer $flow_max_layer

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Give the held nets their wires back
foreach { net wire } $held {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

# Every signal net with more than one pin must be routed.
set unrouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] == "NULL" } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] > 0 } {
  utl::error FLW 981 "[llength $unrouted] nets are not routed after the ECO's route: [lrange $unrouted 0 9]"
}

# The routed wires' box, with a margin
set margin [expr { 2 * $dbu }]
set area {}
foreach name [dict keys $route] {
  set wire [[dict get $route $name] getWire]
  if { $wire == "NULL" } {
    continue
  }
  $path_iterator begin $wire
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [expr { [$shape xMin] - $margin }] [expr { [$shape yMin] - $margin }] \
                    [expr { [$shape xMax] + $margin }] [expr { [$shape yMax] + $margin }]]
      if { $area == {} } {
        set area $box
      } else {
        set area [list [expr { min([lindex $area 0], [lindex $box 0]) }] [expr { min([lindex $area 1], [lindex $box 1]) }] \
                       [expr { max([lindex $area 2], [lindex $box 2]) }] [expr { max([lindex $area 3], [lindex $box 3]) }]]
      }
    }
  }
}
if { $area == {} } {
  utl::error FLW 982 "No routed wire to check."
}
set channel [open $::env(ECO_ROUTE_AREA) w]
puts $channel $area
close $channel
write_db $::env(ECO_ROUTE_OUT)
