# ============================================================
# scan_en_gates.tcl  Metal-only ECO: the clock gates' test enable on scan_en
# ============================================================
# Moves the test-enable pin (SE) of every integrated clock gate of a
# released routed database (ECO_START/6_final.odb) from the test_mode tree
# to the nearest net of the scan_en tree, and routes the nets whose pins
# changed while every other wire is held: for the route each other routed
# net is special, drawn as fixed special boxes from its own wire, and it
# gets that wire back afterwards. No cell is added, removed, moved or
# resized. ECO_REPORT lists each moved pin and changed net; the route keeps
# to ECO_ROUTING_LAYERS.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_START)/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
proc note { text } {
  puts $::report $text
  puts $text
}
proc um { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

# ------------------------------------------------------------
# The gates and the scan_en tree, by query
# ------------------------------------------------------------
# ASAP7's integrated clock gates are the ICG cells; their test enable is SE.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set gates [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $gates]
if { [llength $gates] == 0 } {
  utl::error FLW 990 "No clock gate (ICG*) in the database."
}

# The scan_en tree: the port's net and every net behind a buffer on it
# (ASAP7's buffers are BUF* and HB*), to any depth.
set scan_port [$block findBTerm scan_en]
if { $scan_port == "NULL" } {
  utl::error FLW 991 "No scan_en port."
}
set tree {}
set frontier [list [$scan_port getNet]]
while { [llength $frontier] > 0 } {
  set next {}
  foreach net $frontier {
    lappend tree $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
note "scan_en tree: [llength $tree] nets"

# A pin's centre, from the instance's box
proc centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Each gate goes to the tree net with the nearest input pin, so that its
# new branch is short. The port's own net is left out: the port drives its
# buffer alone, as released.
proc nearest_net { gate } {
  lassign [centre [$gate findITerm SE]] x y
  set best ""
  set best_distance 0
  foreach net $::tree {
    if { [llength [$net getBTerms]] > 0 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getInst] == $gate } {
        continue
      }
      lassign [centre $iterm] sx sy
      set distance [expr { abs($sx - $x) + abs($sy - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# ------------------------------------------------------------
# Move the pins
# ------------------------------------------------------------
set changed [dict create]
set moved 0
foreach gate $gates {
  set se [$gate findITerm SE]
  set old [$se getNet]
  if { $old == "NULL" } {
    utl::error FLW 992 "[$gate getName]/SE is on no net."
  }
  if { [lsearch -exact $tree $old] >= 0 } {
    note "[$gate getName]/SE already on the scan_en tree net [$old getName]"
    continue
  }
  lassign [nearest_net $gate] target distance
  if { $target == "" } {
    utl::error FLW 993 "No scan_en tree net for [$gate getName]."
  }
  set driver [$target getFirstOutput]
  note "[$gate getName] ([[$gate getMaster] getName]) SE: [$old getName] -> [$target getName]\
 (driver [[$driver getInst] getName] [[[$driver getInst] getMaster] getName],\
 [llength [$target getITerms]] pins before, nearest pin [um $distance] um)"
  $se disconnect
  $se connect $target
  dict set changed [$old getName] $old
  dict set changed [$target getName] $target
  incr moved
}

# Each changed net is routed again; one left with its driver alone keeps
# no wire.
foreach name [dict keys $changed] {
  set net [dict get $changed $name]
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
    }
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  note "net $name: [expr { $sinks > 0 ? "$sinks inputs, routed again" : "no input left, wire removed" }]"
}
note "moved $moved test-enable pins of [llength $gates] clock gates; [dict size $changed] nets changed"
if { $moved == 0 } {
  utl::error FLW 995 "No test-enable pin moved."
}

# ------------------------------------------------------------
# Hold every other wire
# ------------------------------------------------------------
# The router may rip up any regular net near a new wire, so each other
# routed net is special for the route, with its own shapes as fixed boxes.
# Their routing guides go, since the router would take them for work; a
# guide is no part of the layout.
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] == "NULL" } {
    continue
  }
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net FIXED]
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
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  lappend held $net $wire
}
note "held [expr { [llength $held] / 2 }] routed nets as special wires"

# ------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------
# ECO_ROUTING_LAYERS keeps the route below the layers that the sign-off
# holds unchanged.
# The database keeps the flow's routing layers for later stages and
# checks; the ECO's narrower range holds only for its own route.
set flow_min_layer [$block getMinRoutingLayer]
set flow_max_layer [$block getMaxRoutingLayer]
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -verbose
detailed_route \
  -droute_end_iter 64 -no_pin_access -output_drc $::env(RESULTS_DIR)/scan_en_gates_drc.rpt -verbose 1

$block setMinRoutingLayer $flow_min_layer
$block setMaxRoutingLayer $flow_max_layer

# ------------------------------------------------------------
# Give the held nets their wires back
# ------------------------------------------------------------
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
  utl::error FLW 994 "[llength $unrouted] nets are not routed after the ECO's route: [lrange $unrouted 0 9]"
}
note "every signal net is routed"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
