# ============================================================
# scan_en_gates.tcl  Metal-only ECO: the clock gates' test enable on scan_en
# ============================================================
# Moves the test-enable pin (SE) of every integrated clock gate of a
# released routed database (ECO_START/6_final.odb) from the test_mode tree
# to the nearest net of the scan_en tree, and routes the nets whose pins
# changed while every other wire is held (eco_route.tcl). A held net that
# the router's rule check (route_check.tcl) then finds too close to a
# routed one is routed again with them in the next round, for at most
# ECO_ROUTE_ROUNDS rounds. Each round and each check is a session of its
# own, since a session that has routed keeps the router's view of the
# held wires. No cell is added, removed, moved or resized. ECO_REPORT lists
# each moved pin, changed net and round; the route keeps to
# ECO_ROUTING_LAYERS.

set eco_dir [file dirname [file normalize [info script]]]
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
set route [dict create]
foreach name [dict keys $changed] {
  set net [dict get $changed $name]
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr sinks
    }
  }
  if { $sinks > 0 } {
    dict set route $name $net
  } elseif { [$net getWire] != "NULL" } {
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
# Rounds of routing and checking
# ------------------------------------------------------------
# The router checks corner and end-of-line spacing only between regular
# wires, and in a round every held net is special; so after each round the
# router's rule check runs over the routed nets' area with every wire
# regular. For a violation between a routed net and a held one, the
# violation's box, widened by two of its layer's pitches, becomes a keep-out
# on that layer for the routed nets in later rounds, so that the held wire
# stays as released. Where a keep-out there has already failed, the held
# net is routed with them in the next round instead, if its wire lies
# within the ECO's layers.
# Violations between held nets alone are release 1.1's wiring and are left
# as they are (each round's check report keeps them). Those between routed
# nets alone, which the router has checked itself, are listed in the
# report and left to the sign-off.
set results $::env(RESULTS_DIR)
set pins_db $results/scan_en_gates_pins.odb
write_db $pins_db

# The router's report: each violation's type, layer, place and nets. A line
# that is none of the report's three kinds stops the stage.
proc read_violations { file } {
  set violations {}
  set channel [open $file r]
  set type ""
  set nets {}
  while { [gets $channel line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set nets {}
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [split [string trim $sources]] {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend nets $name
        }
      }
    } elseif { [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $line -> x1 y1 x2 y2 layer] } {
      lappend violations [list $type $layer $x1 $y1 $nets $x2 $y2]
    } elseif { [string trim $line] != "" } {
      close $channel
      utl::error FLW 996 "Unread line in $file: $line"
    }
  }
  close $channel
  return $violations
}

# The database's name of a net that a report names
proc find_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [$::block findNet [string map {\\ ""} $name]]
  }
  return $net
}

# The routing levels that a net's wire uses
proc wire_levels { net } {
  set levels [dict create]
  if { [$net getWire] == "NULL" } {
    return {}
  }
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_iterator begin [$net getWire]
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { ![$shape isVia] } {
        dict set levels [[$shape getTechLayer] getRoutingLevel] 1
      }
    }
  }
  return [dict keys $levels]
}

# One session of the flow's OpenROAD; its log beside the results
proc session { script log } {
  if { [catch { exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) $script >& $log } message] } {
    utl::error FLW 998 "[file tail $script] failed (log $log): $message"
  }
}

lassign [split $::env(ECO_ROUTING_LAYERS) -] low high
set low [[[ord::get_db_tech] findLayer $low] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer $high] getRoutingLevel]
set rounds $::env(ECO_ROUTE_ROUNDS)
set input $pins_db
set ours 0
set keepouts {}
set keepout_file $results/scan_en_gates_keepouts.txt
file delete -force $keepout_file
for { set round 1 } { $round <= $rounds } { incr round } {
  set names $results/scan_en_gates_nets_$round.txt
  set channel [open $names w]
  puts $channel [join [lsort [dict keys $route]] "\n"]
  close $channel
  set output $results/scan_en_gates_round_$round.odb
  set ::env(ECO_ROUTE_IN) $input
  set ::env(ECO_ROUTE_NETS) $names
  set ::env(ECO_ROUTE_OUT) $output
  set ::env(ECO_ROUTE_DRC) $results/scan_en_gates_drc_$round.rpt
  set ::env(ECO_ROUTE_AREA) $results/scan_en_gates_area_$round.txt
  set ::env(ECO_ROUTE_KEEPOUTS) $keepout_file
  session $eco_dir/eco_route.tcl $results/scan_en_gates_route_$round.log
  set channel [open $::env(ECO_ROUTE_AREA) r]
  set area [string trim [read $channel]]
  close $channel
  set left [llength [read_violations $::env(ECO_ROUTE_DRC)]]
  note "round $round: [dict size $route] nets routed with every other wire held; the router leaves $left violations"
  if { $left > 0 } {
    utl::error FLW 997 "The ECO's route leaves $left violations ($::env(ECO_ROUTE_DRC))."
  }

  set ::env(CHECK_DB) $output
  set ::env(CHECK_AREA) $area
  set ::env(CHECK_REPORT) $results/scan_en_gates_check_$round.rpt
  set ::env(CHECK_STRIP_UM) $::env(ECO_CHECK_STRIP_UM)
  file delete -force $::env(CHECK_REPORT)
  session $eco_dir/route_check.tcl $results/scan_en_gates_check_$round.log
  if { ![file exists $::env(CHECK_REPORT)] } {
    utl::error FLW 999 "The rule check of round $round wrote no report."
  }
  set violations [read_violations $::env(CHECK_REPORT)]
  note "round $round: the rule check over ([um [lindex $area 0]] [um [lindex $area 1]]) - ([um [lindex $area 2]] [um [lindex $area 3]]) um\
 finds [llength $violations] violations"
  if { $input != $pins_db } {
    file delete -force $input
  }
  set input $output

  set added 0
  set blocked 0
  set ours 0
  set routed_before [dict keys $route]
  set keepouts_before $keepouts
  set last_routed $routed_before
  foreach violation $violations {
    lassign $violation type layer x y nets x2 y2
    set routed {}
    set others {}
    foreach name $nets {
      set net [find_net $name]
      if { $net != "NULL" && [lsearch -exact $routed_before [$net getName]] >= 0 } {
        lappend routed $net
      } else {
        lappend others $name
      }
    }
    if { [llength $routed] == 0 } {
      continue
    }
    incr ours
    note "  $type/$layer at $x $y um: [join $nets { and }]"
    # The keep-out that would move the routed wire away from this place
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set keepout [list $layer [expr { round($x * $dbu) - 2 * $pitch }] [expr { round($y * $dbu) - 2 * $pitch }] \
                        [expr { round($x2 * $dbu) + 2 * $pitch }] [expr { round($y2 * $dbu) + 2 * $pitch }]]
    lassign $keepout - kx1 ky1 kx2 ky2
    foreach name $others {
      set net [find_net $name]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [dict exists $route [$net getName]] } {
        continue
      }
      set levels [wire_levels $net]
      set movable [expr { [llength $levels] == 0 || ([tcl::mathfunc::min {*}$levels] >= $low && [tcl::mathfunc::max {*}$levels] <= $high) }]
      set known [expr { [lsearch -exact $keepouts_before $keepout] >= 0 }]
      if { $movable && $known } {
        dict set route [$net getName] $net
        note "  [$net getName] is routed again from round [expr { $round + 1 }] (a keep-out there did not serve)"
        incr added
      } elseif { !$known && [lsearch -exact $keepouts $keepout] < 0 } {
        lappend keepouts $keepout
        incr blocked
        note "  keep-out on $layer ([um $kx1] [um $ky1]) - ([um $kx2] [um $ky2]) um for the routed nets from round [expr { $round + 1 }];\
 [$net getName] stays as released[expr { $movable ? "" : " (it has wires outside $::env(ECO_ROUTING_LAYERS))" }]"
      }
    }
  }
  set channel [open $keepout_file w]
  puts $channel [join $keepouts "\n"]
  close $channel
  note "round $round: $ours violations touch a routed net; $added held nets join the route; $blocked keep-outs added"
  if { $added == 0 && $blocked == 0 } {
    break
  }
}
if { $round > $rounds } {
  note "the last round's check asked for another round, beyond ECO_ROUTE_ROUNDS ($rounds): its nets and keep-outs were not routed"
}
if { $ours > 0 } {
  note "$ours violations touching the routed nets remain after [expr { min($round, $rounds) }] rounds (above)"
}
note "nets routed again: [llength $last_routed] ([join [lsort $last_routed] { }])"
note "every signal net is routed (eco_route.tcl, last round)"
close $report

file rename -force $input $results/6_1_fill.odb
file delete -force $pins_db
file copy -force $::env(ECO_START)/6_final.sdc $results/6_1_fill.sdc
