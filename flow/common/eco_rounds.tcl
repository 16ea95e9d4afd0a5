# ============================================================
# eco_rounds.tcl  Local routing rounds of the timing ECO
# ============================================================
# eco.tcl routes the nets of its new and moved cells here, while every
# other wire is held (flow/eco/eco_route.tcl), in rounds that are each a
# session of their own. A round routes only the nets that it is given:
# the first round the ECO's nets, each later round the nets of the
# violations that the round before left.
# - Where the router itself leaves a violation, the held signal nets that
#   it names join the next round with the routed ones, and a violation
#   against a supply net or a macro above M2 becomes a keep-out on its
#   layer.
# - With no violation left by the router, its rule check runs in a fresh
#   session over the routed nets' area (flow/eco/route_check.tcl), because
#   the router checks corner and end-of-line spacing only between regular
#   wires and the held ones are special during the route. A violation
#   between a routed net and a held one becomes a keep-out on its layer for
#   the next round; on M1 and M2, or where a keep-out at that place has
#   already failed, the held net joins the route.
# The route is done when a round's router and rule check leave no
# violation that touches a net routed in that round.

set eco_route_dir [file normalize [file join [file dirname [info script]] .. eco]]

# The router's report: each violation's type, layer, box, nets and other
# sources (instances and obstructions). A line
# that is none of the report's three kinds stops the stage.
proc eco_read_violations { file } {
  set violations {}
  set channel [open $file r]
  set type ""
  set nets {}
  while { [gets $channel line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      set nets {}
      set others {}
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [split [string trim $sources]] {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend nets $name
        } elseif { $source != "" } {
          lappend others $source
        }
      }
    } elseif { [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $line -> x1 y1 x2 y2 layer] } {
      lappend violations [list $type $layer $x1 $y1 $nets $x2 $y2 $others]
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

# No keep-out goes on the layers of the cells' pins and their access, where
# it can cut a routed net off its own pin: in the top's development run 3
# two nets met M2 keep-outs beside their pins in three rounds running, and
# the route failed. A violation there routes the held net again instead.
set ::eco_access_layers {M1 M2}

# A signal net that a round may route: regular, not a supply
proc eco_routable { net } {
  return [expr { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} }]
}

# A keep-out around a violation's box: its layer and the box two pitches
# wider on each side, in database units
proc eco_keepout { block layer x1 y1 x2 y2 } {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set dbu [$block getDbUnitsPerMicron]
  return [list $layer [expr { round($x1 * $dbu) - 2 * $pitch }] [expr { round($y1 * $dbu) - 2 * $pitch }] \
                      [expr { round($x2 * $dbu) + 2 * $pitch }] [expr { round($y2 * $dbu) + 2 * $pitch }]]
}

# Keep-outs for the violations of a report that no route of signal nets can
# clear: those against a supply net or a macro
proc eco_fixed_keepouts { block file } {
  set keepouts {}
  foreach violation [eco_read_violations $file] {
    lassign $violation type layer x1 y1 nets x2 y2 others
    set fixed [expr { [llength $others] > 0 }]
    foreach name $nets {
      if { ![eco_routable [eco_find_net $block $name]] } {
        set fixed 1
      }
    }
    set keepout [eco_keepout $block $layer $x1 $y1 $x2 $y2]
    if { $fixed && $layer ni $::eco_access_layers && [lsearch -exact $keepouts $keepout] < 0 } {
      lappend keepouts $keepout
    }
  }
  return $keepouts
}

proc eco_session { script log } {
  if { [catch { exec [info nameofexecutable] -exit -no_init -threads $::env(NUM_CORES) $script >& $log } message] } {
    utl::error FLW 971 "[file tail $script] failed (log $log): $message"
  }
}

# Routes the nets of the dict route (name to net) on the database in file
# input, in at most rounds rounds, and returns the last round's database.
# keepouts are the first round's keep-outs. Fails when a violation cannot
# be given to a later round. Files go to results with the prefix stem; log
# is a procedure that takes one line of the record.
proc eco_route_rounds { block input route results stem rounds strip_um log { keepouts {} } } {
  set keepout_file $results/${stem}_keepouts.txt
  set channel [open $keepout_file w]
  puts $channel [join $keepouts "\n"]
  close $channel
  if { [llength $keepouts] > 0 } {
    $log "[llength $keepouts] keep-outs from the start, around violations against supply nets or macros"
  }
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
    set begin [clock seconds]
    eco_session $::eco_route_dir/eco_route.tcl $results/${stem}_route_$round.log
    set minutes [expr { ([clock seconds] - $begin) / 60 }]
    if { $input != $first } {
      file delete -force $input
    }
    set input $output
    set keepouts_before $keepouts
    set next [dict create]

    set violations [eco_read_violations $::env(ECO_ROUTE_DRC)]
    $log "round $round: [dict size $route] nets routed with every other wire held, $minutes min; the router leaves [llength $violations] violations"
    if { [llength $violations] > 0 } {
      # The nets of each violation go to the next round, the held ones
      # with them; a violation against a supply net or a macro becomes a
      # keep-out, unless one there has already failed.
      set added 0
      set blocked 0
      foreach violation $violations {
        lassign $violation type layer x y nets x2 y2 others
        set fixed [expr { [llength $others] > 0 }]
        foreach name $nets {
          set net [eco_find_net $block $name]
          if { [eco_routable $net] } {
            if { ![dict exists $next [$net getName]] } {
              dict set next [$net getName] $net
              if { ![dict exists $route [$net getName]] } {
                incr added
              }
            }
          } else {
            set fixed 1
          }
        }
        $log "  $type/$layer at $x $y um: [join [concat $nets $others] { and }]"
        if { $fixed && $layer ni $::eco_access_layers } {
          set keepout [eco_keepout $block $layer $x $y $x2 $y2]
          if { [lsearch -exact $keepouts_before $keepout] >= 0 } {
            utl::error FLW 969 "A keep-out on $layer at $x $y um did not clear the violation there."
          }
          if { [lsearch -exact $keepouts $keepout] < 0 } {
            lappend keepouts $keepout
            incr blocked
          }
        }
      }
      if { [dict size $next] == 0 } {
        utl::error FLW 972 "The ECO's local route leaves [llength $violations] violations with no signal net in them ($::env(ECO_ROUTE_DRC))."
      }
      $log "round $round: [dict size $next] nets to the next round, $added of them held until now; $blocked keep-outs added"
    } else {
      set ::env(CHECK_DB) $output
      set channel [open $::env(ECO_ROUTE_AREA) r]
      set ::env(CHECK_AREA) [string trim [read $channel]]
      close $channel
      set ::env(CHECK_REPORT) $results/${stem}_check_$round.rpt
      set ::env(CHECK_STRIP_UM) $strip_um
      file delete -force $::env(CHECK_REPORT)
      eco_session $::eco_route_dir/route_check.tcl $results/${stem}_check_$round.log
      if { ![file exists $::env(CHECK_REPORT)] } {
        utl::error FLW 973 "The rule check of round $round wrote no report."
      }
      set violations [eco_read_violations $::env(CHECK_REPORT)]
      $log "round $round: the rule check over the routed nets' area finds [llength $violations] violations"

      # Keep-outs for the routed nets, or held nets that join them
      set added 0
      set blocked 0
      set ours 0
      foreach violation $violations {
        lassign $violation type layer x y nets x2 y2
        set others {}
        set touches {}
        foreach name $nets {
          set net [eco_find_net $block $name]
          if { $net != "NULL" && [dict exists $route [$net getName]] } {
            lappend touches $net
          } else {
            lappend others $name
          }
        }
        if { [llength $touches] == 0 } {
          continue
        }
        incr ours
        $log "  $type/$layer at $x $y um: [join $nets { and }]"
        foreach net $touches {
          dict set next [$net getName] $net
        }
        set keepout [eco_keepout $block $layer $x $y $x2 $y2]
        foreach name $others {
          set net [eco_find_net $block $name]
          if { ![eco_routable $net] } {
            continue
          }
          if { $layer in $::eco_access_layers || [lsearch -exact $keepouts_before $keepout] >= 0 } {
            dict set next [$net getName] $net
            $log "  [$net getName] is routed again from round [expr { $round + 1 }] (a keep-out on $layer there would not serve)"
            incr added
          } elseif { [lsearch -exact $keepouts $keepout] < 0 } {
            lappend keepouts $keepout
            incr blocked
            $log "  keep-out on $layer for the routed nets from round [expr { $round + 1 }]; [$net getName] stays"
          }
        }
      }
      $log "round $round: $ours violations touch a routed net; $added held nets join the route; $blocked keep-outs added"
      if { $ours == 0 } {
        return $input
      }
    }
    set channel [open $keepout_file w]
    puts $channel [join $keepouts "\n"]
    close $channel
    set route $next
  }
  utl::error FLW 974 "The ECO's local route asked for a round beyond $rounds."
}
