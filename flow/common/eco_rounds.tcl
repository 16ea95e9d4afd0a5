# ============================================================
# eco_rounds.tcl  Local routing rounds of the timing ECO
# ============================================================
# eco.tcl routes the nets of its new and moved cells here, while every
# other wire is held (flow/eco/eco_route.tcl), in rounds that are each a
# session of their own. After each round the router's rule check runs in a
# fresh session over the routed nets' area (flow/eco/route_check.tcl),
# because the router checks corner and end-of-line spacing only between
# regular wires and the held ones are special during the route. A
# violation between a routed net and a held one becomes a keep-out on its
# layer for the next round; where a keep-out at that place has already
# failed, the held net joins the route.

set eco_route_dir [file normalize [file join [file dirname [info script]] .. eco]]

# The router's report: each violation's type, layer, box and nets. A line
# that is none of the report's three kinds stops the stage.
proc eco_read_violations { file } {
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
      utl::error FLW 970 "Unread line in $file: $line"
    }
  }
  close $channel
  return $violations
}

# The database's net of a name that a report gives
proc eco_find_net { block name } {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}

# The signal nets that a rule-check report names, special and supply nets
# left out
proc eco_report_nets { block file } {
  set nets [dict create]
  foreach violation [eco_read_violations $file] {
    foreach name [lindex $violation 4] {
      set net [eco_find_net $block $name]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc eco_session { script log } {
  if { [catch { exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) $script >& $log } message] } {
    utl::error FLW 971 "[file tail $script] failed (log $log): $message"
  }
}

# Routes the nets of the dict route (name to net) on the database in file
# input, for at most rounds rounds, and returns the last round's database.
# Fails when a round's router leaves violations. Files go to results with
# the prefix stem; log is a procedure that takes one line of the record.
proc eco_route_rounds { block input route results stem rounds strip_um log } {
  set keepouts {}
  set keepout_file $results/${stem}_keepouts.txt
  file delete -force $keepout_file
  set first $input
  for { set round 1 } { $round <= $rounds } { incr round } {
    set names $results/${stem}_nets_$round.txt
    set channel [open $names w]
    puts $channel [join [lsort [dict keys $route]] "\n"]
    close $channel
    set output $results/${stem}_round_$round.odb
    set ::env(ECO_ROUTE_IN) $input
    set ::env(ECO_ROUTE_NETS) $names
    set ::env(ECO_ROUTE_OUT) $output
    set ::env(ECO_ROUTE_DRC) $results/${stem}_drc_$round.rpt
    set ::env(ECO_ROUTE_AREA) $results/${stem}_area_$round.txt
    set ::env(ECO_ROUTE_KEEPOUTS) $keepout_file
    eco_session $::eco_route_dir/eco_route.tcl $results/${stem}_route_$round.log
    set channel [open $::env(ECO_ROUTE_AREA) r]
    set area [string trim [read $channel]]
    close $channel
    set left [llength [eco_read_violations $::env(ECO_ROUTE_DRC)]]
    $log "round $round: [dict size $route] nets routed with every other wire held; the router leaves $left violations"
    if { $left > 0 } {
      utl::error FLW 972 "The ECO's local route leaves $left violations ($::env(ECO_ROUTE_DRC))."
    }

    set ::env(CHECK_DB) $output
    set ::env(CHECK_AREA) $area
    set ::env(CHECK_REPORT) $results/${stem}_check_$round.rpt
    set ::env(CHECK_STRIP_UM) $strip_um
    file delete -force $::env(CHECK_REPORT)
    eco_session $::eco_route_dir/route_check.tcl $results/${stem}_check_$round.log
    if { ![file exists $::env(CHECK_REPORT)] } {
      utl::error FLW 973 "The rule check of round $round wrote no report."
    }
    set violations [eco_read_violations $::env(CHECK_REPORT)]
    $log "round $round: the rule check over the routed nets' area finds [llength $violations] violations"
    if { $input != $first } {
      file delete -force $input
    }
    set input $output

    # Keep-outs for the routed nets, or held nets that join them
    set added 0
    set blocked 0
    set ours 0
    set keepouts_before $keepouts
    foreach violation $violations {
      lassign $violation type layer x y nets x2 y2
      set others {}
      set touches 0
      foreach name $nets {
        set net [eco_find_net $block $name]
        if { $net != "NULL" && [dict exists $route [$net getName]] } {
          set touches 1
        } else {
          lappend others $name
        }
      }
      if { !$touches } {
        continue
      }
      incr ours
      $log "  $type/$layer at $x $y um: [join $nets { and }]"
      set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
      set dbu [$block getDbUnitsPerMicron]
      set keepout [list $layer [expr { round($x * $dbu) - 2 * $pitch }] [expr { round($y * $dbu) - 2 * $pitch }] \
                          [expr { round($x2 * $dbu) + 2 * $pitch }] [expr { round($y2 * $dbu) + 2 * $pitch }]]
      foreach name $others {
        set net [eco_find_net $block $name]
        if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        if { [lsearch -exact $keepouts_before $keepout] >= 0 } {
          dict set route [$net getName] $net
          $log "  [$net getName] is routed again from round [expr { $round + 1 }] (a keep-out there did not serve)"
          incr added
        } elseif { [lsearch -exact $keepouts $keepout] < 0 } {
          lappend keepouts $keepout
          incr blocked
          $log "  keep-out on $layer for the routed nets from round [expr { $round + 1 }]; [$net getName] stays"
        }
      }
    }
    set channel [open $keepout_file w]
    puts $channel [join $keepouts "\n"]
    close $channel
    $log "round $round: $ours violations touch a routed net; $added held nets join the route; $blocked keep-outs added"
    if { $added == 0 && $blocked == 0 } {
      if { $ours > 0 } {
        utl::error FLW 975 "$ours violations between routed nets remain after round $round."
      }
      return $input
    }
  }
  utl::error FLW 974 "The ECO's local route asked for a round beyond $rounds."
}
